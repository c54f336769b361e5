# The project's own checks, besides sign-off: scan shift, X after reset, clock arrival at the register files,
# the spares, the design figures and the netlist benches. Included by the top Makefile, after tools.mk.
#
#   make own-checks                      all nine on the latest stage that exists (OWN_CHECKS names fewer)
#   make own-checks CHECK_STAGE=4_cts    on a given stage
#   make check-scan-shift | check-xprop | check-xprop-stage | check-clocks | check-clock-tables | check-figures
#   make check-spares                    spares by kind and group on the stage's DEF, against the plan
#   make check-xprop                     X after reset on the RTL and the synthesized netlist
#   make check-xprop-stage               the same on the stage's netlist
#   make check-whitebox-netlist CHECK_NETLIST=PATH   the white-box bench on a netlist, 6_final.v by default
#   make check-gating-netlist CHECK_NETLIST=PATH     the gating bench on a netlist, its gate edges against the RTL's
#   make check-saturation-netlist CHECK_NETLIST=PATH the saturation runs on a netlist, the error counters preloaded

CHECK_THREADS ?= 4
CHECK_DIR := $(FBC_BUILD)/own_checks
CHECK_STAGE ?= $(firstword $(foreach stage,6_final 5_route 4_cts 3_place,$(if $(wildcard $(FBC_BUILD)/$(stage).odb),$(stage))))
CHECK_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_LEF := $(FLOW_HOME)/platforms/asap7/lef
CHECK_MODELS := $(foreach model,$(FBC_MODELS),--model $(model))

# four states, from X; netlists without the cells' timing
CHECK_SIM_RTL := $(SIM) sim --seed 1 --threads $(CHECK_THREADS) --top {top} -f {files}
CHECK_SIM_NETLIST := $(SIM) sim --seed 1 -nospecify --threads $(CHECK_THREADS) --top {top} -f {files}

# Before routing the clock report takes placement estimates, which its table names, and its tables stay in the
# checks' folder.
CHECK_ROUTED = $(filter 5_route 6_final,$(CHECK_STAGE))
CHECK_PARASITICS = $(if $(CHECK_ROUTED),extract,placement)
CHECK_CLOCK_TABLES = $(if $(CHECK_ROUTED),$(FBC_BUILD)/reports,$(CHECK_DIR))
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) CHECK_STAGE=$(CHECK_STAGE) \
	CHECK_NETLIST=$(FBC_BUILD)/$(CHECK_STAGE).v

# Clock gates that drive the register files' clock pins. The clock report fails when it finds another number of
# them, and, with a count above 0, when a register file clock pin has none in its path.
CLOCK_MACRO_GATES ?= 42

.PHONY: own-checks check-stage check-stage-netlist check-scan-shift check-xprop check-xprop-stage check-clocks \
	check-clock-tables check-figures check-spares check-whitebox-netlist check-gating-netlist \
	check-saturation-netlist
OWN_CHECKS ?= check-scan-shift check-xprop check-xprop-stage check-clocks check-figures check-spares \
	check-whitebox-netlist check-gating-netlist check-saturation-netlist

own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
		echo "== $$check on $(CHECK_STAGE)"; \
		$(CHECK_MAKE) $$check || status=1; \
	done; \
	exit $$status

check-stage:
	@test -n "$(CHECK_STAGE)" || { echo "own checks: no stage database in $(FBC_BUILD)"; exit 1; }
	@test -f $(FBC_BUILD)/$(CHECK_STAGE).odb || { echo "own checks: no $(FBC_BUILD)/$(CHECK_STAGE).odb"; exit 1; }

# The stage's netlist is written afresh from its database. The checks name no stage file as a prerequisite, so
# they never start the layout flow.
check-stage-netlist: check-stage
	@mkdir -p $(CHECK_DIR)
	STAGE_DB=$(FBC_BUILD)/$(CHECK_STAGE).odb STAGE_NETLIST=$(CHECK_DIR)/$(CHECK_STAGE).v \
		$(PNR) -threads $(CHECK_THREADS) -exit scripts/stage_netlist.tcl > $(CHECK_DIR)/$(CHECK_STAGE)_netlist.log 2>&1 \
		|| { tail -n 20 $(CHECK_DIR)/$(CHECK_STAGE)_netlist.log; exit 1; }

# spare flops apart from the chains, each held on its group's tie net
check-scan-shift: check-stage-netlist
	$(PYTHON) scripts/scan_shift_test --netlist $(CHECK_DIR)/$(CHECK_STAGE).v --chains $(FBC_BUILD)/scan_chains.txt \
		--cells $(CHECK_CELLS) $(CHECK_MODELS) --work $(CHECK_DIR)/scan_shift_$(CHECK_STAGE) \
		--simulator "$(CHECK_SIM_NETLIST)"

check-xprop:
	$(PYTHON) scripts/xprop_test --design $(FBC_DESIGN_FILE) --netlist $(FBC_BUILD)/synth.v --cells $(CHECK_CELLS) \
		$(CHECK_MODELS) --work $(CHECK_DIR)/xprop --simulator "$(CHECK_SIM_RTL)" \
		--netlist-simulator "$(CHECK_SIM_NETLIST)"

check-xprop-stage: check-stage-netlist
	$(PYTHON) scripts/xprop_test --design $(FBC_DESIGN_FILE) --skip-rtl --netlist $(CHECK_DIR)/$(CHECK_STAGE).v \
		--cells $(CHECK_CELLS) $(CHECK_MODELS) --work $(CHECK_DIR)/xprop_$(CHECK_STAGE) --simulator "$(CHECK_SIM_NETLIST)"

check-clocks: check-stage
	@mkdir -p $(CHECK_DIR); status=0; \
	for corner in slow fast; do \
		CLOCK_CORNER=$$corner CLOCK_DB=$(FBC_BUILD)/$(CHECK_STAGE).odb CLOCK_PARASITICS=$(CHECK_PARASITICS) \
		CLOCK_REPORT_DIR=$(CHECK_CLOCK_TABLES) CLOCK_MACRO_GATES=$(CLOCK_MACRO_GATES) \
		$(PNR) -threads $(CHECK_THREADS) -exit scripts/clock_report.tcl > $(CHECK_DIR)/clock_report_$$corner.log 2>&1 \
			|| status=1; \
		grep '^clock report' $(CHECK_DIR)/clock_report_$$corner.log \
			|| { tail -n 20 $(CHECK_DIR)/clock_report_$$corner.log; status=1; }; \
	done; \
	exit $$status

# The clock tables against those of a release whose placement and clock tree the stage keeps (CLOCK_REFERENCE,
# for example runs/022), which a new layout has not
CLOCK_REFERENCE ?=
check-clock-tables:
	$(PYTHON) scripts/compare_clock_tables.py \
		$(foreach table,clock-table-slow clock-table-fast clock-banks-slow clock-banks-fast,\
			--pair $(CLOCK_REFERENCE)-$(table).txt $(CHECK_CLOCK_TABLES)/$(subst -,_,$(table)).txt)

# spares by kind and group against the plan, on the stage's DEF; after a change that takes spares over, the
# others against their tie nets, the taken ones against its list and every one at its place in the DEF before
SPARE_TAKEN ?=
SPARE_RELEASE_DEF ?=
check-spares: check-stage
	$(PYTHON) scripts/check_spares.py --def $(FBC_BUILD)/$(CHECK_STAGE).def $(SPARE_LEFS) $(SPARE_PLAN) \
		$(if $(SPARE_TAKEN),--taken $(SPARE_TAKEN)) $(if $(SPARE_RELEASE_DEF),--release-def $(SPARE_RELEASE_DEF))

check-figures: check-stage
	$(PYTHON) scripts/design_figures.py --def $(FBC_BUILD)/$(CHECK_STAGE).def \
		--lef "$(CHECK_LEF)/asap7sc7p5t_28_*_1x_220121a.lef" \
		$(foreach macro,$(shell $(FBC_DESIGN) macros),--lef $(CHECK_LEF)/$(macro).lef)

# every run of sign-off's extra bench, on a netlist named by path, with scan_en held at 0 by the bench
CHECK_NETLIST ?= $(FBC_BUILD)/6_final.v
CHECK_CONFIG ?= signoff/fbc.toml

check-whitebox-netlist:
	$(PYTHON) scripts/whitebox_netlist_test --netlist $(CHECK_NETLIST) --config $(CHECK_CONFIG) --design $(FBC_DESIGN_FILE) \
		--cells $(CHECK_CELLS) $(CHECK_MODELS) --work $(CHECK_DIR)/whitebox_$(basename $(notdir $(CHECK_NETLIST))) \
		--simulator "$(CHECK_SIM_NETLIST)"

# Sign-off's runs of the gating bench, on a netlist named by path and again on the RTL in the same simulator, every
# gate's edges compared. The netlist takes the design's package, which the register probe imports.
CHECK_GATES ?= 110

check-gating-netlist:
	$(PYTHON) scripts/whitebox_netlist_test --netlist $(CHECK_NETLIST) --config $(CHECK_CONFIG) --design $(FBC_DESIGN_FILE) \
		--bench-top fbc_gating_tb --probes 0 --gates $(CHECK_GATES) $(foreach file,$(filter %_pkg.sv,$(FBC_RTL)),--package $(file)) \
		--cells $(CHECK_CELLS) $(CHECK_MODELS) --work $(CHECK_DIR)/gating_$(basename $(notdir $(CHECK_NETLIST))) \
		--simulator "$(CHECK_SIM_NETLIST)" --rtl-simulator "$(CHECK_SIM_RTL)"

# The saturation runs of the gating bench on a netlist, PIX_ERRORS and LOCKED_WRITES preloaded by name
check-saturation-netlist: bench-src
	$(PYTHON) scripts/saturate_netlist_test --netlist $(CHECK_NETLIST) --design $(FBC_DESIGN_FILE) --cells $(CHECK_CELLS) \
		$(CHECK_MODELS) $(foreach file,$(filter %_pkg.sv,$(FBC_RTL)),--package $(file)) --inc tests/cases \
		$(foreach file,fbc_gate_probe.sv fbc_regs_probe.sv fbc_gating_tb.sv,--bench build/bench/tb/$(file)) \
		--work $(CHECK_DIR)/saturate_$(basename $(notdir $(CHECK_NETLIST))) --simulator "$(CHECK_SIM_NETLIST)"
