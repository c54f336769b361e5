# hamartia-fbc: synthesis to GDS
#
#   make synth | floorplan | place | cts | route | eco | spares | final   one stage and those before it
#   make views                                               every hand-off view of both grades
#   make gds | lef | lib | netlist | spef | sdc              one kind of view
#   make check-floorplan                                     floorplan and scan targets on the placed design
#   make endpoint-groups [GROUPS_STAGE=4_cts]                failing setup endpoints by path kind and unit
#   make ci                                                  the checks of every landing (scripts/ci.sh)
#   make clean-STAGE                                         drop STAGE and every later result
#
# A stage reruns only when the content of one of its inputs changes (see the key files).

include tools/tools.mk
include tools/checks.mk

B := $(FBC_BUILD)

# The grade's core period in ps, from the design description, which the constraints take (fbc_grade.tcl)
export FBC_CORE_PERIOD := $(shell $(FBC_DESIGN) period_ps)
RELEASE_BUILD := build/fbc
export FBC_BUILD
OPENROAD ?= openroad
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT = $(PNR) -threads $(TOOL_THREADS) -exit
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(TOOL_THREADS) -exit

FLOW_COMMON := flow/settings.tcl tools/layout_hooks.tcl constraints/fbc_func.sdc constraints/fbc_common.tcl \
	constraints/fbc_grade.tcl $(FBC_GRADE_SETTINGS)
export FBC_GRADE_SETTINGS
STAGES := floorplan place cts route eco spares final

.PHONY: all $(STAGES) gds lef lib netlist spef sdc pictures
all: final gds

# one stage: name, result, script, inputs. A make call that must never start a stage sets FBC_NO_FLOW.
ifndef FBC_NO_FLOW
define stage
$(1): $(B)/$(2).odb

$(B)/$(1).key: fbc-content-check $(4)
	$$(call fbc_key,$(3) $(4) $(FLOW_COMMON))

$(B)/$(2).odb: $(B)/$(1).key
	$(LAYOUT) $(3) > $(B)/$(1).log 2>&1 || { tail -n 30 $(B)/$(1).log; exit 1; }
	@grep -E '^(outline|floorplan|scan|cts|route|eco|spares|final):' $(B)/$(1).log || true
endef

$(eval $(call stage,floorplan,2_floorplan,flow/floorplan.tcl,$(B)/synth.v flow/pdn.tcl flow/scan.tcl constraints/fbc_pins.txt))
$(eval $(call stage,place,3_place,flow/place.tcl,$(B)/2_floorplan.odb flow/scan.tcl flow/clock.tcl))
$(eval $(call stage,cts,4_cts,flow/cts.tcl,$(B)/3_place.odb flow/scan.tcl flow/clock.tcl tools/layout_hooks.tcl))
$(eval $(call stage,route,5_route,flow/route.tcl,$(B)/4_cts.odb flow/scan.tcl flow/clock.tcl tools/layout_hooks.tcl))
$(eval $(call stage,eco,5_1_eco,flow/eco.tcl,$(B)/5_route.odb flow/clock.tcl tools/layout_hooks.tcl))
$(eval $(call stage,spares,5_2_spares,flow/spares.tcl,$(B)/5_1_eco.odb flow/spare_settings.tcl flow/clock.tcl tools/layout_hooks.tcl))
$(eval $(call stage,final,6_final,flow/final.tcl,$(B)/5_2_spares.odb flow/scan.tcl flow/clock.tcl tools/layout_hooks.tcl))
$(B)/scan_chains.txt: $(B)/3_place.odb ;

# each stage writes its netlist beside its database
$(B)/%.v: $(B)/%.odb ;
endif

$(B)/synth.v: | $(B)
$(B):
	mkdir -p $@

# pictures of the placed and the final design
place: $(B)/3_place.png $(B)/3_place_congestion.png
final: $(B)/6_final.png
pictures: $(B)/3_place.png $(B)/3_place_congestion.png $(B)/6_final.png

# the README's floorplan picture, committed, with each spare group marked at its tie cell
PICTURE_WIDTH ?= 640
.PHONY: doc-picture
doc-picture: $(B)/6_final.odb scripts/floorplan_picture.py
	grep -oE '^ *- spare_g[0-9]+_tielo_0 ' $(B)/6_final.def | awk '{print $$2}' > $(B)/spare_groups.txt
	$(KLAYOUT_PYTHON) scripts/floorplan_picture.py --def $(B)/6_final.def --png doc/images/fbc_routed.png \
		--width $(PICTURE_WIDTH) --mark $(B)/spare_groups.txt --mark-size 3.0 \
		$(foreach vt,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(foreach macro,$(shell $(FBC_DESIGN) macros),--lef $(PLATFORM_DIR)/lef/$(macro).lef)

$(B)/%.png: $(B)/%.odb scripts/layout_picture.tcl
	PICTURE_DEF=$(B)/$*.def PICTURE_PNG=$@ $(PICTURE) scripts/layout_picture.tcl > $(B)/$*_picture.log 2>&1 \
		|| { tail -n 20 $(B)/$*_picture.log; exit 1; }

$(B)/3_place_congestion.png: $(B)/3_place.odb scripts/congestion_picture.py
	$(KLAYOUT_PYTHON) scripts/congestion_picture.py $(B)/3_place.guide $(B)/3_place.def $@ \
		$(foreach macro,$(shell $(FBC_DESIGN) macros),--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
		--adjust M2=0.5 --adjust M3=0.3 --adjust M4=0.2 --adjust M5=0.15 --adjust M6=0.15 --adjust M7=0.15

# setup endpoints under a slack at a stage, by path kind and by unit
GROUPS_STAGE ?= 6_final
GROUPS_SLACK ?= 0
.PHONY: endpoint-groups
endpoint-groups: $(B)/$(GROUPS_STAGE).odb
	@mkdir -p $(B)/groups
	GROUPS_STAGE=$(GROUPS_STAGE) GROUPS_SLACK=$(GROUPS_SLACK) GROUPS_REPORT=$(B)/groups/$(GROUPS_STAGE).txt \
		$(LAYOUT) scripts/endpoint_groups.tcl > $(B)/groups/$(GROUPS_STAGE).log 2>&1 \
		|| { tail -n 20 $(B)/groups/$(GROUPS_STAGE).log; exit 1; }
	@cat $(B)/groups/$(GROUPS_STAGE).txt

# floorplan and scan targets on the placed design
.PHONY: check-floorplan
check-floorplan: $(B)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(B)/3_place.def

# The spare plan of the specification's section on spare cells, for the count check and the reach report. The
# groups are those that the spare stage finds room for on the layout.
SPARE_GROUPS ?= 71
SPARE_BAND ?= 30 0 100 60
SPARE_GATE ?= ICGx4DC_ASAP7_75t_SL
SPARE_PLAN = --tie TIELOx1_ASAP7_75t_R \
	$(foreach cell,INVx1=5 NAND2x1=2 NOR2x1=2 NAND3x1=1 NOR3x1=1 AOI21x1=1 OAI21x1=1 AOI22x1=1 AO32x1=1 OA211x2=1 \
		XOR2x2=1 BUFx4=1 HB1xp67=1 SDFHx1=1 TIELOx1=1,--mix $(subst =,_ASAP7_75t_R=,$(cell))) \
	--grid 20 --band $(SPARE_BAND) --band-grid 10 --band-extra SDFHx1_ASAP7_75t_R=1 --max-displacement 6 \
	--gate $(SPARE_GATE) --gate-every 4 \
	$(foreach unit,u_trial u_color u_grouper u_slot_ctrl u_packer u_out_buffer u_regs,--gated-unit $(unit)) \
	--groups $(SPARE_GROUPS) --radius 30 --near-unit u_regs --near-unit u_ring_node \
	$(foreach need,inv=56 nand2=24 nor2=15 nand3=12 ao32=9 sdfh=6 aoi21=3 buf=3 nor3=2 aoi22=1 oa211=1,--need $(need)) \
	--gate-clearance 3 --macro-gates '*.g_macro.u_icg'
SPARE_LEFS = $(foreach vt,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(shell $(FBC_DESIGN) macros),--lef $(PLATFORM_DIR)/lef/$(macro).lef)

# hand-off views of the final layout
VIEW_CORNERS := slow fast
VIEW_MODES := func shift
VIEW_FILES := $(B)/6_final.gds $(B)/fbc_top.lef $(foreach corner,$(VIEW_CORNERS),$(B)/fbc_top_$(corner).lib) \
	$(B)/6_final.v $(foreach corner,$(VIEW_CORNERS),$(B)/6_final_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(B)/fbc_top_$(mode).sdc) $(B)/scan_chains.txt $(B)/spares.txt

.PHONY: views
views: $(VIEW_FILES)
	@for view in $(VIEW_FILES); do echo "view: $$view"; done

gds: $(B)/6_final.gds
netlist: $(B)/6_final.v
sdc: $(foreach mode,$(VIEW_MODES),$(B)/fbc_top_$(mode).sdc)
spef: $(foreach corner,$(VIEW_CORNERS),$(B)/6_final_$(corner).spef)
lef: $(B)/fbc_top.lef
lib: $(foreach corner,$(VIEW_CORNERS),$(B)/fbc_top_$(corner).lib)

$(B)/6_final.gds: $(B)/6_final.odb scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(B)/6_final.def --out $@ \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(foreach vt,L R SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(foreach macro,$(shell $(FBC_DESIGN) macros),--lef $(PLATFORM_DIR)/lef/$(macro).lef --empty $(macro))

# the spare list (instance, kind, group, master, place), with the reach report beside it
$(B)/spares.txt: $(B)/6_final.odb scripts/spare_reach.py scripts/check_spares.py
	$(PYTHON) scripts/spare_reach.py --def $(B)/6_final.def $(SPARE_LEFS) $(SPARE_PLAN) --list $@ > $(B)/spare_reach.txt \
		|| { cat $(B)/spare_reach.txt; exit 1; }
	@tail -n 1 $(B)/spare_reach.txt

# one session a corner, so that each view has its own corner's delays alone, and one a mode
$(B)/fbc_top_%.lib $(B)/6_final_%.spef: $(B)/6_final.odb flow/views.tcl $(FLOW_COMMON)
	FBC_VIEW_CORNER=$* $(LAYOUT) flow/views.tcl > $(B)/views_$*.log 2>&1 || { tail -n 30 $(B)/views_$*.log; exit 1; }
$(B)/fbc_top.lef: $(B)/fbc_top_slow.lib

$(B)/fbc_top_%.sdc: $(B)/6_final.odb flow/views.tcl constraints/fbc_%.sdc $(FLOW_COMMON)
	FBC_VIEW_MODE=$* $(LAYOUT) flow/views.tcl > $(B)/views_$*.log 2>&1 || { tail -n 30 $(B)/views_$*.log; exit 1; }

# restart from a stage
STAGE_RESULTS := 2_floorplan 3_place 4_cts 5_route 5_1_eco 5_2_spares 6_final
define clean_from
.PHONY: clean-$(1)
clean-$(1):
	rm -f $(foreach later,$(wordlist $(2),7,$(STAGES)),$(B)/$(later).key) \
		$(foreach result,$(wordlist $(2),7,$(STAGE_RESULTS)),$(B)/$(result).*)
endef
$(eval $(call clean_from,floorplan,1))
$(eval $(call clean_from,place,2))
$(eval $(call clean_from,cts,3))
$(eval $(call clean_from,route,4))
$(eval $(call clean_from,eco,5))
$(eval $(call clean_from,spares,6))
$(eval $(call clean_from,final,7))

# checks of every landing
.PHONY: ci
ci:
	scripts/ci.sh

# The whole sign-off: every stage to the hand-off views, the sign-off command, then the project's own checks, the
# proof of the final netlist against the RTL and the gating bench with the saturation runs, for the 680 ps grade
# (fbc), then the same for the 625 ps grade (fbc_1600).
# SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: views bench-src
	status=0; \
	signoff run signoff/fbc.toml --out build/signoff/fbc $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory equiv-final || status=1; \
	$(MAKE) --no-print-directory bench-gating || status=1; \
	$(MAKE) --no-print-directory grade-signoff || status=1; \
	exit $$status

# The gating bench and the register probe take eco/patches/bench.patch, which adds the error counter saturation
# runs, so make applies it to a copy of tb/ in build/bench. The copy is made afresh beside the old one and
# synchronized by content, so that unchanged files keep their dates, one make call at a time.
BENCH_SRC := build/bench
.PHONY: bench-src bench-src-copy
bench-src:
	@mkdir -p $(BENCH_SRC)
	@flock $(BENCH_SRC)/src.lock $(MAKE) --no-print-directory FBC_NO_FLOW=1 bench-src-copy

bench-src-copy:
	@rm -rf $(BENCH_SRC)/src.new
	@mkdir -p $(BENCH_SRC)/src.new
	@tar cf - $$(git ls-files tb) | tar xf - -C $(BENCH_SRC)/src.new
	@patch -s -p1 -d $(BENCH_SRC)/src.new --no-backup-if-mismatch < eco/patches/bench.patch \
		|| { echo "eco/patches/bench.patch does not apply"; exit 1; }
	@rsync -rc --delete $(BENCH_SRC)/src.new/tb/ $(BENCH_SRC)/tb/
	@rm -rf $(BENCH_SRC)/src.new

# the 625 ps grade
include grade/grade.mk
