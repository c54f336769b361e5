# The 625 ps grade, fbc_1600: release 1.3.1's RTL (the patched copy of eco/), laid out by the same stages with the
# grade's period and the settings in grade/settings.tcl, in build/fbc_1600. Included by the top Makefile.
#
#   make grade-TARGET        any target of the top Makefile on the grade's build folder (grade-synth, grade-place,
#                            grade-final, grade-views, grade-own-checks, grade-equiv-final and so on)

GRADE_BUILD := build/fbc_1600
GRADE_DESIGN := grade/design.json
GRADE_SETTINGS := grade/settings.tcl
# The floorplan takes its pins from release 1.3's floorplan, which the settings name, and waits for it
GRADE_PIN_REFERENCE := $(shell sed -n 's/^set pin_reference //p' $(GRADE_SETTINGS))
GRADE_MAKE = $(MAKE) --no-print-directory FBC_GRADE=fbc_1600 FBC_BUILD=$(GRADE_BUILD) FBC_DESIGN_FILE=$(GRADE_DESIGN) \
	FBC_GRADE_SETTINGS=$(GRADE_SETTINGS) FLOORPLAN_REFERENCE=$(GRADE_PIN_REFERENCE)

ifndef FBC_GRADE
grade-%: saturate-src
	@test -f $(GRADE_PIN_REFERENCE) || $(MAKE) --no-print-directory $(GRADE_PIN_REFERENCE:.def=.odb)
	$(GRADE_MAKE) $*
endif
