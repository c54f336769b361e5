# Tool commands, and the rules for synthesis, equivalence and the bench
# Included by the top Makefile, which runs from the project's root.

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
VERILATOR ?= verilator
PYTHON ?= python3
TOOL_THREADS ?= 8

FBC_BUILD ?= build/fbc
FBC_DESIGN_FILE ?= design.json
export FBC_DESIGN_FILE
FBC_DESIGN := $(PYTHON) scripts/design_info.py
FBC_TOP := $(shell $(FBC_DESIGN) top)
FBC_RTL := $(shell $(FBC_DESIGN) files)
FBC_PERIOD_NS := $(shell $(FBC_DESIGN) period_ns)
FBC_MODELS := $(wildcard models/*.v)

# slow corner, LVT first for the units, register files last
FBC_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FBC_LIBS := $(foreach vt,LVT RVT SLVT,\
	$(FBC_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(FBC_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(FBC_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(FBC_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(FBC_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
	$(foreach macro,$(shell $(FBC_DESIGN) macros),$(FBC_NLDM)/$(macro).lib)

# A stage reruns only when the content of its inputs changes: each key file holds the inputs' hashes and is
# rewritten only when they differ.
.PHONY: fbc-content-check
fbc-content-check:

define fbc_key
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
FBC_SYNTH_INPUTS := $(FBC_DESIGN_FILE) $(FBC_RTL) constraints/fbc_func.sdc constraints/fbc_common.tcl \
	constraints/fbc_grade.tcl tools/synth.tcl $(FBC_GRADE_SETTINGS)

.PHONY: synth
synth: $(FBC_BUILD)/synth.v

$(FBC_BUILD)/synth.key: fbc-content-check
	$(call fbc_key,$(FBC_SYNTH_INPUTS))

$(FBC_BUILD)/synth.v: $(FBC_BUILD)/synth.key
	rm -rf $(FBC_BUILD)/synth_stages
	$(SYNTH) tools/synth.tcl $(FBC_BUILD) $(FBC_TOP) constraints/fbc_func.sdc $(FBC_RTL) \
		> $(FBC_BUILD)/synth.log 2>&1 || { tail -n 40 $(FBC_BUILD)/synth.log; exit 1; }
	$(PYTHON) scripts/cell_counts.py $@ > $(FBC_BUILD)/synth_counts.txt
	@head -n 12 $(FBC_BUILD)/synth_counts.txt

# equivalence with the RTL
# The checker refuses paths through a link and inputs in its own folder, so it runs in the real build folder
# with its inputs one folder below.
FBC_REAL := $(shell readlink -f $(FBC_BUILD))
FBC_EQUIV_JOB = $(PYTHON) tools/equiv_job.py --top $(FBC_TOP) $(foreach lib,$(FBC_LIBS),--lib $(lib)) \
	--clock core_clk --clock ring_clk --hints synth_stages --threads $(TOOL_THREADS)

.PHONY: equiv equiv-final equiv-placed
equiv: $(FBC_BUILD)/equiv_synth/pass
equiv-final: $(FBC_BUILD)/equiv_6_final/pass
equiv-placed: $(FBC_BUILD)/equiv_3_place/pass

$(FBC_BUILD)/equiv_synth/pass: $(FBC_BUILD)/synth.v
	rm -rf $(FBC_REAL)/equiv_synth
	mkdir -p $(FBC_REAL)/equiv_synth
	$(SYNTH) ref --top $(FBC_TOP) $(foreach lib,$(FBC_LIBS),--lib $(lib)) \
		--findings $(FBC_REAL)/equiv_synth/findings.txt -o $(FBC_REAL)/equiv_synth/ref.v $(FBC_RTL)
	cp $(FBC_REAL)/synth.v $(FBC_REAL)/equiv_synth/synth.v
	$(FBC_EQUIV_JOB) --reference equiv_synth/ref.v --netlist equiv_synth/synth.v \
		--report equiv_synth/report.json --log equiv_synth/equiv.log $(FBC_REAL)/equiv_synth/job.yaml
	cd $(FBC_REAL) && $(EQUIV) --config equiv_synth/job.yaml > equiv_synth/run.log 2>&1 \
		|| { tail -n 30 equiv_synth/run.log; exit 1; }
	tail -n 3 $(FBC_REAL)/equiv_synth/run.log
	touch $@

# A layout netlist (3_place, 6_final) carries the stitched chains: scan_en is held at 0 and the scan outputs are compared on
# neither side.
$(FBC_BUILD)/equiv_%/pass: $(FBC_BUILD)/%.v $(FBC_BUILD)/synth.v
	rm -rf $(FBC_REAL)/equiv_$*
	mkdir -p $(FBC_REAL)/equiv_$*
	$(SYNTH) ref --top $(FBC_TOP) $(foreach lib,$(FBC_LIBS),--lib $(lib)) --remove-port scan_out \
		--findings $(FBC_REAL)/equiv_$*/findings.txt -o $(FBC_REAL)/equiv_$*/ref.v $(FBC_RTL)
	$(PYTHON) scripts/drop_ports.py --top $(FBC_TOP) --port scan_out \
		$(FBC_REAL)/$*.v $(FBC_REAL)/equiv_$*/final.v
	$(FBC_EQUIV_JOB) --hold scan_en=0 --reference equiv_$*/ref.v --netlist equiv_$*/final.v \
		--report equiv_$*/report.json --log equiv_$*/equiv.log $(FBC_REAL)/equiv_$*/job.yaml
	cd $(FBC_REAL) && $(EQUIV) --config equiv_$*/job.yaml > equiv_$*/run.log 2>&1 \
		|| { tail -n 30 equiv_$*/run.log; exit 1; }
	tail -n 3 $(FBC_REAL)/equiv_$*/run.log
	touch $@

# bench
# Every plusargs entry of design.json runs from the project's root with the first clock's period added last,
# and passes only if its last line is BENCH PASS (the closing report of Verilator, lines starting "- ", aside).
FBC_BENCH_TOP := $(shell $(FBC_DESIGN) bench_top)
FBC_BENCH_FILES := $(shell $(FBC_DESIGN) bench_files)
FBC_BENCH_INC := $(foreach dir,$(shell $(FBC_DESIGN) inc) $(shell $(FBC_DESIGN) bench_inc),-I$(dir))
FBC_BENCH_SOURCES := $(FBC_RTL) $(FBC_MODELS) $(FBC_BENCH_FILES)
FBC_VERILATED := $(FBC_BUILD)/verilator/V$(FBC_BENCH_TOP)

define fbc_bench_runs
	@mkdir -p $(FBC_BUILD)/$(1)
	@$(FBC_DESIGN) plusargs | while read -r args; do \
		name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
		log=$(FBC_BUILD)/$(1)/$$name.log; \
		$(2) $$args +period_ns=$(FBC_PERIOD_NS) > $$log 2>&1; status=$$?; \
		if [ $$status -eq 0 ] && grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
			echo "pass  $$name"; \
		else \
			echo "FAIL  $$name (exit $$status, $$log)"; tail -n 5 $$log; exit 1; \
		fi; \
	done
endef

.PHONY: bench bench-sim
bench: $(FBC_VERILATED)
	$(call fbc_bench_runs,bench_verilator,$(FBC_VERILATED))

$(FBC_VERILATED): $(FBC_DESIGN_FILE) $(FBC_BENCH_SOURCES)
	rm -rf $(FBC_BUILD)/verilator
	$(VERILATOR) --binary --timing -Wno-fatal -j $(TOOL_THREADS) --top-module $(FBC_BENCH_TOP) \
		$(FBC_BENCH_INC) -Mdir $(FBC_BUILD)/verilator $(FBC_BENCH_SOURCES) > $(FBC_BUILD)/verilator.log 2>&1 \
		|| { tail -n 30 $(FBC_BUILD)/verilator.log; exit 1; }

bench-sim: $(FBC_DESIGN_FILE) $(FBC_BENCH_SOURCES)
	$(call fbc_bench_runs,bench_sim,$(SIM) sim --top $(FBC_BENCH_TOP) --seed 1 $(FBC_BENCH_INC) $(FBC_BENCH_SOURCES))

# The gating bench in Verilator, with the white-box runs that sign-off's flattened RTL can't carry: the clear and
# error in one clock, the counters across bit 31 and the saturation runs. It takes the patched copy of the bench
# (make bench-src).
FBC_GATING_TOP := fbc_gating_tb
FBC_GATING_SOURCES := $(FBC_RTL) $(FBC_MODELS) build/bench/tb/fbc_gate_probe.sv build/bench/tb/fbc_regs_probe.sv \
	build/bench/tb/fbc_gating_tb.sv
FBC_GATING_RUNS := retable gate_edges gate_discard clear_tie counter_wrap locked_saturate
FBC_GATING_VERILATED := $(FBC_BUILD)/verilator_gating/V$(FBC_GATING_TOP)

.PHONY: bench-gating
bench-gating: bench-src
	@$(MAKE) --no-print-directory bench-gating-runs

.PHONY: bench-gating-runs
bench-gating-runs: $(FBC_GATING_VERILATED)
	@mkdir -p $(FBC_BUILD)/bench_gating
	@for run in $(FBC_GATING_RUNS); do \
		log=$(FBC_BUILD)/bench_gating/$$run.log; \
		$(FBC_GATING_VERILATED) +test=$$run +period_ns=$(FBC_PERIOD_NS) > $$log 2>&1; status=$$?; \
		if [ $$status -eq 0 ] && grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
			echo "pass  $$run"; \
		else \
			echo "FAIL  $$run (exit $$status, $$log)"; tail -n 5 $$log; exit 1; \
		fi; \
	done

$(FBC_GATING_VERILATED): $(FBC_DESIGN_FILE) $(FBC_GATING_SOURCES)
	rm -rf $(FBC_BUILD)/verilator_gating
	mkdir -p $(FBC_BUILD)
	$(VERILATOR) --binary --timing -Wno-fatal -j $(TOOL_THREADS) --top-module $(FBC_GATING_TOP) $(FBC_BENCH_INC) \
		-Mdir $(FBC_BUILD)/verilator_gating $(FBC_GATING_SOURCES) > $(FBC_BUILD)/verilator_gating.log 2>&1 \
		|| { tail -n 30 $(FBC_BUILD)/verilator_gating.log; exit 1; }

# the team's tools must be installed on the machine
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
		echo "$$tool: $$($$tool --version 2>&1 | head -n 1)"; \
	done
