# Release 1.3.1: the error counters that stop at their maximum, as a metal-only change of release 1.3's layout.
# The RTL and the model now carry the change, and the layouts are built from them, so this file, eco/saturate.tcl,
# eco/saturate_settings.tcl, eco/design.json, eco/fbc_saturate.toml and the RTL and model patches are outside the
# build and CI. They run at commit 0fa8daa, where the top Makefile included this file and the sign-off
# configuration stood in signoff/. eco/patches/bench.patch stays in use (make bench-src).
#
#   make saturate-src        the patched copy (rewritten only where its content changes)
#   make saturate-synth      synthesis of the patched copy, the reference of sign-off's equivalence
#   make saturate            the change on release 1.3's final database (eco/saturate.tcl)
#   make saturate-views      its hand-off views, the spare list marking the taken spares
#   make saturate-checks     the own checks and the proof against the patched RTL on its final layout
#   make saturate-signoff    all of these and the sign-off of fbc_saturate
#   make saturate-picture    doc/images/fbc_saturate.png, the taken spares marked
#   make saturate-bench-gating   the patched gating bench with its saturation runs, on the patched RTL
#   make saturate-netlist-preload [SAT_NETLIST=PATH]   the saturation runs on a netlist, preloaded by name
#   make saturate-ci-checks  the change's checks that every landing runs

SAT_BUILD := build/fbc_saturate
SAT_SRC := $(SAT_BUILD)/src
SAT_DESIGN := eco/design.json
SAT_PATCHES := $(sort $(wildcard eco/patches/*.patch))
SAT_SOURCES := $(shell git ls-files rtl tb tests model 2>/dev/null)
SAT_MAKE = $(MAKE) --no-print-directory FBC_NO_FLOW=1 FBC_BUILD=$(SAT_BUILD) FBC_DESIGN_FILE=$(SAT_DESIGN)

# A make call on the change's build folder (SAT_MAKE) or on the 625 ps grade's takes none of these rules, so that
# they never meet the top Makefile's rules for that folder.
ifeq ($(FBC_NO_FLOW)$(FBC_GRADE),)

# The copy is made afresh beside the old one and synchronized by content, so that unchanged files keep their
# dates and nothing downstream is redone for them.
.PHONY: saturate-src saturate-synth
saturate-src:
	@mkdir -p $(SAT_BUILD)
	@flock $(SAT_BUILD)/src.lock $(MAKE) --no-print-directory saturate-src-copy

# one copy at a time, since CI's steps may ask for it side by side
.PHONY: saturate-src-copy
saturate-src-copy:
	@rm -rf $(SAT_BUILD)/src.new
	@mkdir -p $(SAT_BUILD)/src.new
	@tar cf - $(SAT_SOURCES) | tar xf - -C $(SAT_BUILD)/src.new
	@for patch in $(SAT_PATCHES); do \
		patch -s -p1 -d $(SAT_BUILD)/src.new --no-backup-if-mismatch < $$patch \
			|| { echo "patch $$patch does not apply"; exit 1; }; \
	done
	@mkdir -p $(SAT_SRC)
	@rsync -rc --delete $(SAT_BUILD)/src.new/ $(SAT_SRC)/
	@rm -rf $(SAT_BUILD)/src.new
	@echo "saturate-src: $(words $(SAT_PATCHES)) patches applied to $(SAT_SRC)"

saturate-synth: saturate-src
	$(SAT_MAKE) synth

# the change: release 1.3's final database in, the changed one out, redone when an input's content changes
SAT_INPUTS := eco/saturate.tcl eco/saturate_settings.tcl flow/clock.tcl flow/scan.tcl $(FLOW_COMMON) \
	$(RELEASE_BUILD)/6_final.odb $(RELEASE_BUILD)/5_2_spares.guide

.PHONY: saturate saturate-views saturate-checks saturate-signoff
saturate: $(SAT_BUILD)/6_final.odb

$(SAT_BUILD)/saturate.key: fbc-content-check $(SAT_INPUTS)
	$(call fbc_key,$(SAT_INPUTS))

$(SAT_BUILD)/6_final.odb: $(SAT_BUILD)/saturate.key
	FBC_BUILD=$(SAT_BUILD) FBC_RELEASE_BUILD=$(RELEASE_BUILD) $(LAYOUT) eco/saturate.tcl > $(SAT_BUILD)/saturate.log 2>&1 \
		|| { grep '^saturate:' $(SAT_BUILD)/saturate.log; tail -n 30 $(SAT_BUILD)/saturate.log; exit 1; }
	@grep -E '^saturate: (.* spares taken|.* markers left|.* WNS|.* worst through)' $(SAT_BUILD)/saturate.log
$(SAT_BUILD)/6_final.def $(SAT_BUILD)/6_final.v $(SAT_BUILD)/taken_spares.txt: $(SAT_BUILD)/6_final.odb ;

# The chains are release 1.3's, which the change leaves as they are
$(SAT_BUILD)/scan_chains.txt: $(RELEASE_BUILD)/scan_chains.txt $(SAT_BUILD)/6_final.odb
	cp $< $@

# hand-off views, as for release 1.3
SAT_VIEWS := $(SAT_BUILD)/6_final.gds $(SAT_BUILD)/fbc_top.lef \
	$(foreach corner,$(VIEW_CORNERS),$(SAT_BUILD)/fbc_top_$(corner).lib $(SAT_BUILD)/6_final_$(corner).spef) \
	$(SAT_BUILD)/6_final.v $(foreach mode,$(VIEW_MODES),$(SAT_BUILD)/fbc_top_$(mode).sdc) \
	$(SAT_BUILD)/scan_chains.txt $(SAT_BUILD)/spares.txt $(SAT_BUILD)/taken_spares.txt

saturate-views: $(SAT_VIEWS)
	@for view in $(SAT_VIEWS); do echo "view: $$view"; done

# make views hands off both releases
views: saturate-views

$(SAT_BUILD)/6_final.gds: $(SAT_BUILD)/6_final.odb scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(SAT_BUILD)/6_final.def --out $@ \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(foreach vt,L R SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(foreach macro,$(shell $(FBC_DESIGN) macros),--lef $(PLATFORM_DIR)/lef/$(macro).lef --empty $(macro))

$(SAT_BUILD)/fbc_top_%.lib $(SAT_BUILD)/6_final_%.spef: $(SAT_BUILD)/6_final.odb flow/views.tcl $(FLOW_COMMON)
	FBC_BUILD=$(SAT_BUILD) FBC_VIEW_CORNER=$* $(LAYOUT) flow/views.tcl > $(SAT_BUILD)/views_$*.log 2>&1 \
		|| { tail -n 30 $(SAT_BUILD)/views_$*.log; exit 1; }
$(SAT_BUILD)/fbc_top.lef: $(SAT_BUILD)/fbc_top_slow.lib

$(SAT_BUILD)/fbc_top_%.sdc: $(SAT_BUILD)/6_final.odb flow/views.tcl constraints/fbc_%.sdc $(FLOW_COMMON)
	FBC_BUILD=$(SAT_BUILD) FBC_VIEW_MODE=$* $(LAYOUT) flow/views.tcl > $(SAT_BUILD)/views_$*.log 2>&1 \
		|| { tail -n 30 $(SAT_BUILD)/views_$*.log; exit 1; }

# the spare list, each taken spare with the net that it drives, and the reach of the spares left
$(SAT_BUILD)/spares.txt: $(SAT_BUILD)/6_final.odb $(SAT_BUILD)/taken_spares.txt scripts/spare_reach.py scripts/check_spares.py
	$(PYTHON) scripts/spare_reach.py --def $(SAT_BUILD)/6_final.def $(SPARE_LEFS) $(SPARE_PLAN) \
		--taken $(SAT_BUILD)/taken_spares.txt --list $@ > $(SAT_BUILD)/spare_reach.txt \
		|| { cat $(SAT_BUILD)/spare_reach.txt; exit 1; }
	@tail -n 1 $(SAT_BUILD)/spare_reach.txt

# The own checks of release 1.3 on the changed layout: the clock tables against release 1.3's (run 022), the
# spares with the taken list, the netlist benches with the patched benches, and the proof against the patched RTL
saturate-checks: $(SAT_BUILD)/scan_chains.txt
	@status=0; \
	$(SAT_MAKE) own-checks CHECK_STAGE=6_final CLOCK_REFERENCE=runs/022 CHECK_CONFIG=signoff/fbc_saturate.toml \
		SPARE_TAKEN=$(SAT_BUILD)/taken_spares.txt SPARE_RELEASE_DEF=$(RELEASE_BUILD)/6_final.def || status=1; \
	echo "== equivalence of the final netlist with the patched RTL"; \
	$(SAT_MAKE) equiv-final || status=1; \
	echo "== saturation runs on the final netlist"; \
	$(MAKE) --no-print-directory saturate-netlist-preload || status=1; \
	echo "== patched gating bench on the patched RTL"; \
	$(MAKE) --no-print-directory saturate-bench-gating || status=1; \
	exit $$status

saturate-signoff: saturate-synth saturate-views
	status=0; \
	signoff run signoff/fbc_saturate.toml --out build/signoff/fbc_saturate $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory saturate-checks || status=1; \
	exit $$status

# the README's picture of the change, each taken spare marked
.PHONY: saturate-picture
saturate-picture: $(SAT_BUILD)/6_final.odb scripts/floorplan_picture.py
	grep -v '^#' $(SAT_BUILD)/taken_spares.txt | awk '{print $$1}' > $(SAT_BUILD)/taken_names.txt
	$(KLAYOUT_PYTHON) scripts/floorplan_picture.py --def $(SAT_BUILD)/6_final.def --png doc/images/fbc_saturate.png \
		--width $(PICTURE_WIDTH) --mark $(SAT_BUILD)/taken_names.txt --mark-size 2.0 \
		$(foreach vt,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(foreach macro,$(shell $(FBC_DESIGN) macros),--lef $(PLATFORM_DIR)/lef/$(macro).lef)

# The patched gating bench on the patched RTL, with the saturation runs that need the register probe
SAT_GATING_RUNS := retable gate_edges gate_discard clear_tie counter_wrap locked_saturate
.PHONY: saturate-bench-gating
saturate-bench-gating: saturate-src
	$(SAT_MAKE) bench-gating FBC_GATING_RUNS="$(SAT_GATING_RUNS)" \
		FBC_GATING_SOURCES="$$($(PYTHON) scripts/design_info.py files $(SAT_DESIGN)) $(FBC_MODELS) \
			$(foreach file,fbc_gate_probe.sv fbc_regs_probe.sv fbc_gating_tb.sv,$(SAT_SRC)/tb/$(file))"

# The checks of the change that every landing runs: the proof against the patched RTL, the spares with the taken
# list, the clock tables against release 1.3's and the saturation runs on the final netlist. They take the change
# as it is built and ask for no layout stage, since other make calls run beside them.
.PHONY: saturate-ci-checks
saturate-ci-checks: saturate-src
	@status=0; \
	$(SAT_MAKE) equiv-final || status=1; \
	$(SAT_MAKE) check-spares CHECK_STAGE=6_final SPARE_TAKEN=$(SAT_BUILD)/taken_spares.txt \
		SPARE_RELEASE_DEF=$(RELEASE_BUILD)/6_final.def || status=1; \
	$(SAT_MAKE) check-clocks check-clock-tables CHECK_STAGE=6_final CLOCK_REFERENCE=runs/022 || status=1; \
	$(MAKE) --no-print-directory saturate-netlist-preload || status=1; \
	exit $$status

# The saturation runs of the patched gating bench on a netlist, PIX_ERRORS and LOCKED_WRITES preloaded by name
SAT_NETLIST ?= $(SAT_BUILD)/6_final.v
SAT_NETLIST_DESIGN ?= $(SAT_DESIGN)
SAT_NETLIST_WORK ?= $(SAT_BUILD)/own_checks/saturate_$(basename $(notdir $(SAT_NETLIST)))
.PHONY: saturate-netlist-preload
saturate-netlist-preload: saturate-src
	$(PYTHON) scripts/saturate_netlist_test --netlist $(SAT_NETLIST) --design $(SAT_NETLIST_DESIGN) --cells $(CHECK_CELLS) \
		$(CHECK_MODELS) --package $(SAT_SRC)/rtl/fbc_pkg.sv --inc $(SAT_SRC)/tests/cases \
		$(foreach file,fbc_gate_probe.sv fbc_regs_probe.sv fbc_gating_tb.sv,--bench $(SAT_SRC)/tb/$(file)) \
		--work $(SAT_NETLIST_WORK) --simulator "$(CHECK_SIM_NETLIST)"

endif
