# The 625 ps grade, fbc_1600: the RTL laid out by the same stages with the grade's period and the settings in
# grade/settings.tcl, in build/fbc_1600. Included by the top Makefile.
#
#   make grade-TARGET          any target of the top Makefile on the grade's build folder (grade-synth, grade-place,
#                              grade-final, grade-views, grade-equiv-final, grade-endpoint-groups and so on)
#   make grade-checks          the own checks, the proof, the drop-in check and the saturation runs on its layout
#   make grade-signoff         its views, sign-off of fbc_1600 and grade-checks
#   make grade-dropin          its final layout against the 680 ps grade's: die, pins, pin order, macros, power grid
#   make grade-bench-gating    the gating bench with the saturation runs, at the grade's period
#   make grade-picture         doc/images/fbc_1600.png
#   make grade-ci-checks       the grade's checks that every landing runs

GRADE_BUILD := build/fbc_1600
GRADE_DESIGN := grade/design.json
GRADE_SETTINGS := grade/settings.tcl
GRADE_CONFIG := signoff/fbc_1600.toml

# the spare groups that the spare stage finds room for on this layout, and the band of the fine grid (the
# specification's section on the grade; the band is grade/settings.tcl's)
GRADE_SPARE_GROUPS := 72
GRADE_SPARE_BAND := $(shell sed -n 's/^set spare_band {\(.*\)}/\1/p' $(GRADE_SETTINGS) | sed 's/\.0//g')
GRADE_SPARE_GATE := $(shell sed -n 's/^set spare_gate //p' $(GRADE_SETTINGS))

GRADE_MAKE = $(MAKE) --no-print-directory FBC_GRADE=fbc_1600 FBC_BUILD=$(GRADE_BUILD) FBC_DESIGN_FILE=$(GRADE_DESIGN) \
	FBC_GRADE_SETTINGS=$(GRADE_SETTINGS) SPARE_GROUPS=$(GRADE_SPARE_GROUPS) \
	SPARE_BAND="$(GRADE_SPARE_BAND)" \
	SPARE_GATE=$(GRADE_SPARE_GATE)

ifndef FBC_GRADE

.PHONY: grade-checks grade-signoff grade-dropin grade-picture grade-ci-checks

grade-checks: bench-src
	@status=0; \
	$(GRADE_MAKE) own-checks CHECK_STAGE=6_final CHECK_CONFIG=$(GRADE_CONFIG) || status=1; \
	echo "== equivalence of the final netlist with the RTL"; \
	$(GRADE_MAKE) equiv-final || status=1; \
	echo "== drop-in check against the 680 ps grade"; \
	$(MAKE) --no-print-directory grade-dropin || status=1; \
	echo "== gating bench with the saturation runs on the RTL at 625 ps"; \
	$(GRADE_MAKE) bench-gating || status=1; \
	exit $$status

grade-signoff: grade-views bench-src
	status=0; \
	signoff run $(GRADE_CONFIG) --out build/signoff/fbc_1600 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	exit $$status

# The chip takes either grade's GDS in the same slot
grade-dropin:
	$(PYTHON) scripts/check_dropin.py --reference $(RELEASE_BUILD)/6_final.def --def $(GRADE_BUILD)/6_final.def

# The checks of the grade that every landing runs on the layout as built, asking for no layout stage
grade-ci-checks: bench-src
	@status=0; \
	$(GRADE_MAKE) equiv-final || status=1; \
	$(GRADE_MAKE) check-spares check-clocks check-saturation-netlist CHECK_STAGE=6_final CHECK_CONFIG=$(GRADE_CONFIG) \
		|| status=1; \
	$(MAKE) --no-print-directory grade-dropin || status=1; \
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

grade-%:
	$(GRADE_MAKE) $*

endif
