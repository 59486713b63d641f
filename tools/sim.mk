# The rules below keep the including makefile's default goal, so this file can be included before its first rule.
sim_default_goal := $(.DEFAULT_GOAL)

NETLIST_PORT ?= $(BUILD)/hds_port/scan.v
NETLIST_TOP ?= $(BUILD)/hds_top/scan.v
SIM_DIR ?= $(BUILD)/sim

.PHONY: scan-sim-port scan-sim-top bist-sim-port bist-sim-top bist-sim-port-clean bist-sim-port-faulty \
	bist-sim-top-clean bist-sim-top-faulty xsim-port xsim-top record-table

# cell models
# The kit models the R flavour only, so the L and SL cells are simulated by copies under their own names.
CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
	$(PLATFORM_DIR)/verilog/stdcell/empty.v

$(SIM_DIR)/cells.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	@for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $^; done > $@

# macro models
GOOD_MODELS := sim/fakeram_256x128.sv sim/fakeram7_64x256.sv sim/fakeram7_256x32.sv
FAULTY_MODEL := tests/models/fakeram_256x128.sv
FAULTY_MODELS := $(FAULTY_MODEL) sim/fakeram7_64x256.sv sim/fakeram7_256x32.sv
FAULTY_WORD := $(shell sed -n "s/.*FAULT_WORD = 8'h\([0-9a-fA-F]*\);.*/\1/p" $(FAULTY_MODEL))

PORT_NETLISTS = $(NETLIST_PORT)
TOP_NETLISTS = $(NETLIST_TOP) $(NETLIST_PORT)

# One four-state run of a netlist bench with the kit's cell models and no timing checks. It prints the bench's
# summary line with the run time and passes only on a clean exit with PASS in that line.
# $(call simulate,bench under tests/,netlists,macro models,plusargs,log)
define simulate
	@mkdir -p $(dir $(5))
	@start=$$(date +%s); \
	$(SIMULATOR) sim -nospecify --threads $(NUM_THREADS) --build-threads $(NUM_THREADS) --top $(notdir $(1)) \
	  +incdir+tests/common tests/$(1).sv $(SIM_DIR)/cells.v $(3) $(2) $(4) > $(5) 2>&1; \
	status=$$?; \
	summary=$$(grep -E "^(scan|bist|reset) hds_" $(5) | tail -1); \
	echo "$${summary:-$(notdir $(1)): no result, see $(5)} ($$(( $$(date +%s) - start )) s)"; \
	case "$$summary" in *PASS) exit $$status ;; *) exit 1 ;; esac
endef

# scan shift and capture
# The chain table is removed before each trace, so a stale one is never read. A chain that the trace cannot
# follow is marked in the table and fails in the bench.
define trace_chains
	@mkdir -p $(SIM_DIR)/$(1)
	@rm -f $(SIM_DIR)/$(1)/chains.txt
	@python3 tests/scan/scan_chains.py $(2) --top $(1) --chains $(3) --table $(SIM_DIR)/$(1)/chains.txt \
	  --order $(SIM_DIR)/$(1)/chains.order > $(SIM_DIR)/$(1)/chains.rpt 2>&1 || true
endef

scan-sim-port: $(SIM_DIR)/cells.v
	$(call trace_chains,hds_port,$(PORT_NETLISTS),16)
	$(call simulate,scan/hds_port_scan_tb,$(PORT_NETLISTS),$(GOOD_MODELS),+chains=$(SIM_DIR)/hds_port/chains.txt,$(SIM_DIR)/hds_port/scan.log)

scan-sim-top: $(SIM_DIR)/cells.v
	$(call trace_chains,hds_top,$(TOP_NETLISTS),72)
	$(call simulate,scan/hds_top_scan_tb,$(TOP_NETLISTS),$(GOOD_MODELS),+chains=$(SIM_DIR)/hds_top/chains.txt,$(SIM_DIR)/hds_top/scan.log)

# memory test, clean and with one faulty word in every 256x128 macro
bist-sim-port: bist-sim-port-clean bist-sim-port-faulty
bist-sim-top: bist-sim-top-clean bist-sim-top-faulty

bist-sim-port-clean: $(SIM_DIR)/cells.v
	$(call simulate,bist/hds_port_bist_tb,$(PORT_NETLISTS),$(GOOD_MODELS),,$(SIM_DIR)/hds_port/bist_clean.log)

bist-sim-port-faulty: $(SIM_DIR)/cells.v
	$(call simulate,bist/hds_port_bist_tb,$(PORT_NETLISTS),$(FAULTY_MODELS),+faulty_word=$(FAULTY_WORD),$(SIM_DIR)/hds_port/bist_faulty.log)

bist-sim-top-clean: $(SIM_DIR)/cells.v
	$(call simulate,bist/hds_top_bist_tb,$(TOP_NETLISTS),$(GOOD_MODELS),,$(SIM_DIR)/hds_top/bist_clean.log)

bist-sim-top-faulty: $(SIM_DIR)/cells.v
	$(call simulate,bist/hds_top_bist_tb,$(TOP_NETLISTS),$(FAULTY_MODELS),+faulty_word=$(FAULTY_WORD),$(SIM_DIR)/hds_top/bist_faulty.log)

# control outputs after reset
xsim-port: $(SIM_DIR)/cells.v
	$(call simulate,reset/hds_port_reset_tb,$(PORT_NETLISTS),$(GOOD_MODELS),,$(SIM_DIR)/hds_port/reset.log)

xsim-top: $(SIM_DIR)/cells.v
	$(call simulate,reset/hds_top_reset_tb,$(TOP_NETLISTS),$(GOOD_MODELS),,$(SIM_DIR)/hds_top/reset.log)

# back end figures of the plan's record tables: RTL simulation of a probe copy of the top bench
# (scripts/record_probe.py), one run a line of its cases, on NUM_THREADS threads side by side
RECORD_DIR ?= $(BUILD)/record
BENCH_MODELS := tb/hds_ref.sv tb/hds_host.sv tb/hds_tap_driver.sv

record-table:
	@rm -rf $(RECORD_DIR)
	@mkdir -p $(RECORD_DIR)
	@python3 scripts/record_probe.py generate tb/hds_tb.sv $(RECORD_DIR)/hds_tb_probe.sv
	@python3 scripts/record_probe.py cases | nl -nrz -w3 | \
	  xargs -P $(NUM_THREADS) -L 1 sh -c 'mkdir -p $(RECORD_DIR)/run_$$0 && cd $(RECORD_DIR)/run_$$0 && \
	    $(SIMULATOR) sim --threads 1 --build-threads 1 --top hds_tb --timescale 1ns/1ps \
	    $(addprefix $(CURDIR)/,$(TOP_RTL) $(BENCH_MODELS) $(GOOD_MODELS)) $(abspath $(RECORD_DIR))/hds_tb_probe.sv \
	    "$$@" +period_ns=1.0 > run.log 2>&1; grep -q "BENCH PASS" run.log || echo "record-table: run $$0 failed"'
	@python3 scripts/record_probe.py table $(RECORD_DIR)/run_*/run.log | tee $(RECORD_DIR)/table.txt

.DEFAULT_GOAL := $(sim_default_goal)
