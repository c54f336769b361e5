# The 625 ps grade, fbc_1600: release 1.3.1's RTL (the patched copy of eco/), laid out by the same stages with the
# grade's period and the settings in grade/settings.tcl, in build/fbc_1600. Included by the top Makefile.
#
#   make grade-TARGET          any target of the top Makefile on the grade's build folder (grade-synth, grade-place,
#                              grade-final, grade-views, grade-equiv-final, grade-endpoint-groups and so on)
#   make grade-checks          the own checks, the proof, the drop-in check and the saturation runs on its layout
#   make grade-signoff         its views, sign-off of fbc_1600 and grade-checks
#   make grade-dropin          its final layout against release 1.3's: die, pins, pin order, macros, power grid
#   make grade-saturate-bench  the patched gating bench with the saturation runs, at the grade's period
#   make grade-saturate-netlist  the saturation runs on its final netlist, preloaded by name
#   make grade-picture         doc/images/fbc_1600.png
#   make grade-ci-checks       the grade's checks that every landing runs

GRADE_BUILD := build/fbc_1600
GRADE_DESIGN := grade/design.json
GRADE_SETTINGS := grade/settings.tcl
GRADE_CONFIG := signoff/fbc_1600.toml

# the spare groups that the spare stage finds room for on this layout, and the band of the fine grid (the
# specification's section on the grade; the band is grade/settings.tcl's)
GRADE_SPARE_GROUPS := 70
GRADE_SPARE_BAND := $(shell sed -n 's/^set spare_band {\(.*\)}/\1/p' $(GRADE_SETTINGS) | sed 's/\.0//g')
GRADE_SPARE_GATE := $(shell sed -n 's/^set spare_gate //p' $(GRADE_SETTINGS))

# The floorplan takes its pins from release 1.3's floorplan, which the settings name, and waits for it
GRADE_PIN_REFERENCE := $(shell sed -n 's/^set pin_reference //p' $(GRADE_SETTINGS))
GRADE_MAKE = $(MAKE) --no-print-directory FBC_GRADE=fbc_1600 FBC_BUILD=$(GRADE_BUILD) FBC_DESIGN_FILE=$(GRADE_DESIGN) \
	FBC_GRADE_SETTINGS=$(GRADE_SETTINGS) FLOORPLAN_REFERENCE=$(GRADE_PIN_REFERENCE) SPARE_GROUPS=$(GRADE_SPARE_GROUPS) \
	SPARE_BAND="$(GRADE_SPARE_BAND)" \
	SPARE_GATE=$(GRADE_SPARE_GATE)

ifndef FBC_GRADE

.PHONY: grade-checks grade-signoff grade-dropin grade-saturate-bench grade-saturate-netlist grade-picture grade-ci-checks

# the own checks of the other layouts but the clock table comparison, since this tree has no earlier release
GRADE_OWN_CHECKS := check-scan-shift check-xprop check-xprop-stage check-clocks check-figures check-spares \
	check-whitebox-netlist check-gating-netlist

grade-checks: saturate-src
	@status=0; \
	$(GRADE_MAKE) own-checks CHECK_STAGE=6_final CHECK_CONFIG=$(GRADE_CONFIG) OWN_CHECKS="$(GRADE_OWN_CHECKS)" || status=1; \
	echo "== equivalence of the final netlist with the patched RTL"; \
	$(GRADE_MAKE) equiv-final || status=1; \
	echo "== drop-in check against release 1.3"; \
	$(MAKE) --no-print-directory grade-dropin || status=1; \
	echo "== saturation runs on the final netlist"; \
	$(MAKE) --no-print-directory grade-saturate-netlist || status=1; \
	echo "== patched gating bench on the patched RTL at 625 ps"; \
	$(MAKE) --no-print-directory grade-saturate-bench || status=1; \
	exit $$status

grade-signoff: grade-views
	status=0; \
	signoff run $(GRADE_CONFIG) --out build/signoff/fbc_1600 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	exit $$status

# The chip takes either grade's GDS in the same slot
grade-dropin:
	$(PYTHON) scripts/check_dropin.py --reference $(RELEASE_BUILD)/6_final.def --def $(GRADE_BUILD)/6_final.def

grade-saturate-bench: saturate-src
	$(GRADE_MAKE) bench-gating FBC_GATING_RUNS="$(SAT_GATING_RUNS)" \
		FBC_GATING_SOURCES="$$($(PYTHON) scripts/design_info.py files $(GRADE_DESIGN)) $(FBC_MODELS) \
			$(foreach file,fbc_gate_probe.sv fbc_regs_probe.sv fbc_gating_tb.sv,$(SAT_SRC)/tb/$(file))"

grade-saturate-netlist:
	$(MAKE) --no-print-directory saturate-netlist-preload SAT_NETLIST=$(GRADE_BUILD)/6_final.v \
		SAT_NETLIST_DESIGN=$(GRADE_DESIGN) SAT_NETLIST_WORK=$(GRADE_BUILD)/own_checks/saturate_6_final

# The checks of the grade that every landing runs on the layout as built, asking for no layout stage
grade-ci-checks: saturate-src
	@status=0; \
	$(GRADE_MAKE) equiv-final || status=1; \
	$(GRADE_MAKE) check-spares check-clocks CHECK_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory grade-dropin || status=1; \
	$(MAKE) --no-print-directory grade-saturate-netlist || status=1; \
	exit $$status

# the README's picture, the spare groups marked at their tie cells
grade-picture: scripts/floorplan_picture.py
	grep -oE '^ *- spare_g[0-9]+_tielo_0 ' $(GRADE_BUILD)/6_final.def | awk '{print $$2}' > $(GRADE_BUILD)/spare_groups.txt
	$(KLAYOUT_PYTHON) scripts/floorplan_picture.py --def $(GRADE_BUILD)/6_final.def --png doc/images/fbc_1600.png \
		--width $(PICTURE_WIDTH) --mark $(GRADE_BUILD)/spare_groups.txt --mark-size 3.0 \
		$(foreach vt,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(foreach macro,$(shell $(FBC_DESIGN) macros),--lef $(PLATFORM_DIR)/lef/$(macro).lef)

# make views hands off the grade's views too
views: grade-views

grade-%: saturate-src
	@test -f $(GRADE_PIN_REFERENCE) || $(MAKE) --no-print-directory $(GRADE_PIN_REFERENCE:.def=.odb)
	$(GRADE_MAKE) $*

endif
