NUM_THREADS ?= 4
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PORT_DIR := $(BUILD)/hds_port
TOP_DIR := $(BUILD)/hds_top
SIGNOFF_DIR := $(BUILD)/signoff

.DEFAULT_GOAL := all
include tools/tools.mk
-include tools/sim.mk

.DELETE_ON_ERROR:
.PHONY: ir-spread-top ir-spread-top-lumped all ci bench bench-port bench-top synth-port synth-top equivalence-port equivalence-port-scan \
	place-port place-top abstract-port finish-port finish-top check-floorplan check-floorplan-top \
	early-port early-top model signoff signoff-port signoff-top signoff-scripts vt-share vt-share-final chain-report handoff FORCE

all: synth-port synth-top

# sources
COMMON_RTL ?= $(sort $(wildcard rtl/common/*.sv))
PORT_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/port/*.sv))
TOP_RTL ?= $(PORT_RTL) $(sort $(wildcard rtl/top/*.sv))
override PORT_RTL := $(strip $(PORT_RTL))
override TOP_RTL := $(strip $(TOP_RTL))
MODES := func shift capture mbist

# kit views
# Slow corner for synthesis and setup. LVT and RVT only, which holds the SLVT share at zero.
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT RVT
std_libs = $(foreach vt,$(if $(2),$(2),$(VTS)),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
STD_LIBS := $(call std_libs,SS)
# the layout may repair with SLVT cells, so equivalence reads every flavour
ALL_VT_LIBS := $(foreach vt,LVT RVT SLVT,$(call std_libs,SS,$(vt)))
MACRO_MASTERS := fakeram_256x128 fakeram7_64x256 fakeram7_256x32
MACRO_LIBS := $(foreach master,$(MACRO_MASTERS),$(LIB_DIR)/$(master).lib)
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)

# content stamps
# A stamp is rewritten only when the digest of its inputs changes, so a stage reruns on new content and
# not on new dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(strip $(1)) | sed 's/ .*//'; echo '$(strip $(2))'; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# synthesis
PORT_SDC := constraints/hds_port/func.sdc
PORT_SYNTH_INPUTS = $(PORT_RTL) $(wildcard constraints/hds_port/*.sdc) tools/synth.tcl tools/tools.mk

$(PORT_DIR)/synth.inputs: FORCE
	$(call stamp,$(PORT_SYNTH_INPUTS),$(PORT_RTL) $(STD_LIBS) $(MACRO_LIBS))

$(PORT_DIR)/synth.v: $(PORT_DIR)/synth.inputs
	$(call synthesize,hds_port,$(PORT_DIR),$(PORT_RTL),$(PORT_SDC))
	@python3 scripts/vt_share.py $@ | tee $(PORT_DIR)/synth.vt

synth-port: $(PORT_DIR)/synth.v

# The partition is a black box at the top, timed by its own Liberty view once the layout has written one.
TOP_SDC := constraints/hds_top/func.sdc
PORT_VIEW_LIB ?= $(PORT_DIR)/abstract/hds_port_slow.lib
PORT_VIEW_LEF ?= $(PORT_DIR)/abstract/hds_port.lef
PORT_VIEW = $(wildcard $(PORT_VIEW_LIB))
PORT_VIEW_LEFS = $(wildcard $(PORT_VIEW_LEF))
TOP_SYNTH_INPUTS = $(TOP_RTL) $(wildcard constraints/hds_top/*.sdc) $(PORT_VIEW) $(PORT_VIEW_LEFS) tools/synth.tcl tools/tools.mk

$(TOP_DIR)/synth.inputs: FORCE
	$(call stamp,$(TOP_SYNTH_INPUTS),$(TOP_RTL) $(STD_LIBS) $(MACRO_LIBS) $(PORT_VIEW))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.inputs
	$(call synthesize,hds_top,$(TOP_DIR),$(TOP_RTL),$(TOP_SDC),hds_port,$(PORT_VIEW),$(PORT_VIEW_LEFS))
	@python3 scripts/vt_share.py $@ | tee $(TOP_DIR)/synth.vt

synth-top: $(TOP_DIR)/synth.v

vt-share: $(PORT_DIR)/synth.v $(PORT_DIR)/scan.v $(TOP_DIR)/synth.v
	python3 scripts/vt_share.py --max 25 $^

# equivalence
# The synthesized netlist is proved against the RTL, and the stitched netlist against the synthesized one
# register by register, which together prove the stitched netlist against the RTL. The scan outputs are left
# out and scan_en is held at 0, so both compare functional mode.
EQUIVALENCE_TOOLS := tools/tools.mk tools/drop_outputs.py

$(PORT_DIR)/equivalence/rtl.inputs: $(PORT_DIR)/synth.v FORCE
	$(call stamp,$< $(PORT_RTL) $(EQUIVALENCE_TOOLS),$(PORT_RTL))

$(PORT_DIR)/equivalence/rtl/pass: $(PORT_DIR)/equivalence/rtl.inputs
	$(call check_equivalence,hds_port,$(PORT_RTL),$(PORT_DIR)/synth.v,$(PORT_DIR)/stages,$(@D),clk,scan_out,scan_en=0 scan_mode=0)

$(PORT_DIR)/equivalence/scan.inputs: $(PORT_DIR)/scan.v $(PORT_DIR)/synth.v FORCE
	$(call stamp,$(PORT_DIR)/scan.v $(PORT_DIR)/synth.v $(EQUIVALENCE_TOOLS),)

$(PORT_DIR)/equivalence/scan/pass: $(PORT_DIR)/equivalence/scan.inputs $(PORT_DIR)/equivalence/rtl/pass
	$(call check_netlist_equivalence,hds_port,$(PORT_DIR)/synth.v,$(PORT_DIR)/scan.v,$(@D),clk,scan_out,scan_en=0 scan_mode=0)

equivalence-port: $(PORT_DIR)/equivalence/rtl/pass
equivalence-port-scan: $(PORT_DIR)/equivalence/scan/pass

# layout through global placement
# Each stage script reads the previous stage's database from the level's folder and fails the make on an
# unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply.
LAYOUT_STAGES := floorplan pdn scan_swap place
# The constraints written for hand-off come from the final database, so their script redoes no layout.
LAYOUT_SCRIPTS := $(filter-out flow/sdc.tcl,$(wildcard flow/*.tcl flow/config/*.tcl))
LAYOUT_HOOKS := tools/tools.mk $(wildcard tools/hooks/*.tcl)
# the partition's stages do not read the top's scripts, so a change there leaves the partition alone
PORT_LAYOUT_SCRIPTS := $(filter-out flow/top_% flow/flat_timing.tcl flow/config/hds_top.tcl,$(LAYOUT_SCRIPTS))
PORT_LAYOUT_HOOKS := $(filter-out tools/hooks/top_% tools/hooks/flat_timing.tcl,$(LAYOUT_HOOKS))
LAYOUT_ENV = DESIGN=$(1) RESULTS=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v SDC=constraints/$(1)/func.sdc \
	SDC_FILES="$(foreach mode,$(MODES),constraints/$(1)/$(mode).sdc)" PLATFORM_DIR=$(PLATFORM_DIR) \
	THREADS=$(NUM_THREADS) LAYOUT_HOOKS=tools/hooks

define run_stages
	@for stage in $(3); do \
	  echo "layout: $(1) $$stage"; \
	  env $(call LAYOUT_ENV,$(1)) $(2) $(PNR) $(PNR_FLAGS) -exit flow/$$stage.tcl > $(BUILD)/$(1)/$$stage.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/$$stage.log; exit 1; }; \
	done
endef

$(PORT_DIR)/layout.inputs: $(PORT_DIR)/synth.v FORCE
	$(call stamp,$< $(PORT_LAYOUT_SCRIPTS) $(wildcard constraints/hds_port/*.sdc) $(PORT_LAYOUT_HOOKS),$(LAYOUT_STAGES) $(PNR_FLAGS))

$(PORT_DIR)/6_legalize.def: $(PORT_DIR)/layout.inputs
	$(call run_stages,hds_port,,$(LAYOUT_STAGES))

$(PORT_DIR)/scan.v: $(PORT_DIR)/6_legalize.def

place-port: $(PORT_DIR)/6_legalize.def

TOP_LAYOUT_VIEWS = PARTITION_LEF=$(PORT_VIEW_LEF) PARTITION_LIB=$(PORT_VIEW_LIB)

$(TOP_DIR)/layout.inputs: $(TOP_DIR)/synth.v FORCE
	$(call stamp,$< $(LAYOUT_SCRIPTS) $(wildcard constraints/hds_top/*.sdc) $(wildcard $(PORT_VIEW_LEF) $(PORT_VIEW_LIB)) $(LAYOUT_HOOKS),$(LAYOUT_STAGES) $(PNR_FLAGS))

$(TOP_DIR)/6_legalize.def: $(TOP_DIR)/layout.inputs $(PORT_VIEW_LIB)
	$(call run_stages,hds_top,$(TOP_LAYOUT_VIEWS),$(LAYOUT_STAGES))

place-top: $(TOP_DIR)/6_legalize.def

# partition views for the top
# The top is placed and timed against the routed partition's views, one Liberty file per corner, which
# views-port writes (flow/layout.mk).
abstract-port: $(PORT_VIEW_LIB)

# layout from placement to GDS, for sign-off
FINISH_STAGES ?= cts route eco finish

$(PORT_DIR)/finish.inputs: $(PORT_DIR)/6_legalize.def FORCE
	$(call stamp,$< $(PORT_LAYOUT_SCRIPTS) $(wildcard constraints/hds_port/*.sdc) $(PORT_LAYOUT_HOOKS),$(FINISH_STAGES) $(PNR_FLAGS))

$(PORT_DIR)/10_final.def: $(PORT_DIR)/finish.inputs
	$(call run_stages,hds_port,,$(FINISH_STAGES))

finish-port: $(PORT_DIR)/10_final.def

finish-top: $(TOP_DIR)/hds_top.gds

CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

check-floorplan: $(PORT_DIR)/6_legalize.def
	python3 scripts/check_floorplan.py --level hds_port --def $< --settings flow/config/hds_port.tcl \
	  $(addprefix --lef ,$(CELL_LEFS) $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef))

check-floorplan-top: $(TOP_DIR)/6_legalize.def
	python3 scripts/check_floorplan.py --level hds_top --def $< --settings flow/config/hds_top.tcl \
	  $(addprefix --lef ,$(CELL_LEFS) $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef) $(PORT_VIEW_LEF))

# sign-off
SIGNOFF_VARS = -D build=$(BUILD) -j $(NUM_THREADS)

bench: bench-port bench-top

# The bench checks include the mutants once the bench passes; each level's mutants run on their own threads.
BENCH_CHECKS ?= lock,design,bench,mutants
MUTANT_THREADS ?= 5

bench-port bench-top: bench-%:
	signoff run signoff/hds_$*.toml -D build=$(BUILD) -j $(MUTANT_THREADS) --only $(BENCH_CHECKS) \
	  --out $(SIGNOFF_DIR)/hds_$*.bench

early-port: $(PORT_DIR)/6_legalize.def
	signoff run signoff/hds_port.toml $(SIGNOFF_VARS) --early $< --out $(SIGNOFF_DIR)/hds_port.early

early-top: $(TOP_DIR)/synth.v
	signoff run signoff/hds_top.toml $(SIGNOFF_VARS) --early $< --out $(SIGNOFF_DIR)/hds_top.early

signoff: signoff-port signoff-top signoff-scripts
	@$(MAKE) --no-print-directory handoff

# the project's own checks of what the sign-off command does not measure, on the final netlists
SIGNOFF_SCRIPTS := check-floorplan check-floorplan-top vt-share-final flat-timing scan-sim-port scan-sim-top \
	bist-sim-port bist-sim-top xsim-port xsim-top ir-spread-top
FINAL_NETLISTS := NETLIST_PORT=$(PORT_DIR)/10_final.v NETLIST_TOP=$(TOP_DIR)/10_final.v

vt-share-final: $(PORT_DIR)/10_final.def $(TOP_DIR)/10_final.def
	python3 scripts/vt_share.py --max 25 $(PORT_DIR)/10_final.v $(TOP_DIR)/10_final.v

# The top's static drop with each partition's current drawn along its supply pins, where the sign-off
# solver draws it at the middle of each pin (scripts/ir_spread.py). It reads the powers of the sign-off runs.
IR_SPREAD_DIR := $(BUILD)/ir_spread
ir-spread-top: $(TOP_DIR)/10_final.def
	python3 scripts/ir_spread.py --def $< $(addprefix --lef ,$(LEF_FILES) $(PORT_VIEW_LEF)) \
	  --partition-report $(SIGNOFF_DIR)/hds_port/report.json --instances $(SIGNOFF_DIR)/hds_top/power/instances.tsv \
	  --bumps signoff/hds_top_bumps.toml --rc $(PLATFORM_DIR)/setRC.tcl --out $(IR_SPREAD_DIR)

# the same with each stripe's current at its middle, as the sign-off solver draws it: this reading fails
ir-spread-top-lumped: $(TOP_DIR)/10_final.def
	python3 scripts/ir_spread.py --def $< $(addprefix --lef ,$(LEF_FILES) $(PORT_VIEW_LEF)) --step 1000 \
	  --partition-report $(SIGNOFF_DIR)/hds_port/report.json --instances $(SIGNOFF_DIR)/hds_top/power/instances.tsv \
	  --bumps signoff/hds_top_bumps.toml --rc $(PLATFORM_DIR)/setRC.tcl --out $(IR_SPREAD_DIR).lumped

signoff-scripts: finish-port finish-top
	@passed=0; failed=0; \
	for step in $(SIGNOFF_SCRIPTS); do \
	  echo "signoff-scripts: $$step"; \
	  if $(MAKE) --no-print-directory $(FINAL_NETLISTS) $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff-scripts: $$step failed"; fi; \
	done; \
	echo "signoff-scripts: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-port: finish-port
signoff-top: finish-top signoff-port

signoff-port signoff-top: signoff-%:
	signoff run signoff/hds_$*.toml $(SIGNOFF_VARS) --out $(SIGNOFF_DIR)/hds_$*

include flow/layout.mk
include flow/top.mk

# chain report
# Each of the 72 chains is followed on the routed DEFs from its scan_in port to its scan_out port, through the
# partition chain it enters or through the top's own flops.
TOP_SCAN_CHAINS := 72
CHAIN_REPORT := $(TOP_DIR)/chains.rpt

$(TOP_DIR)/chains.inputs: $(TOP_DIR)/10_final.def $(PORT_DIR)/10_final.def FORCE
	$(call stamp,$(TOP_DIR)/10_final.def $(PORT_DIR)/10_final.def scripts/chain_report.py scripts/def_reader.py,$(TOP_SCAN_CHAINS))

$(CHAIN_REPORT): $(TOP_DIR)/chains.inputs
	@echo "chain report: $@"
	@python3 scripts/chain_report.py $(TOP_DIR)/10_final.def --chains $(TOP_SCAN_CHAINS) --block $(PORT_DIR)/10_final.def \
	  --order > $@ || { grep "^chain_report:" $@; exit 1; }
	@grep -E "^hds_|stitched" $@

chain-report: $(CHAIN_REPORT)

# hand-off
# Every view of both levels is copied into one folder with the digest of each file. The simulation logs are
# those that signoff-scripts writes, and each must have passed after its level's final netlists were written.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := slow fast
handoff_views = $(BUILD)/$(1)/$(1).gds=$(1)/$(1).gds $(BUILD)/$(1)/abstract/$(1).lef=$(1)/$(1).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/abstract/$(1)_$(corner).lib=$(1)/$(1)_$(corner).lib) \
	$(BUILD)/$(1)/10_final.v=$(1)/$(1).v $(BUILD)/$(1)/10_final.spef=$(1)/$(1).spef \
	$(foreach mode,$(MODES),$(BUILD)/$(1)/sdc/$(mode).sdc=$(1)/$(1)_$(mode).sdc)
HANDOFF := $(call handoff_views,hds_port) $(call handoff_views,hds_top) $(CHAIN_REPORT)=chains.rpt
HANDOFF_FILES := $(foreach pair,$(HANDOFF),$(firstword $(subst =, ,$(pair))))
SIM_RUNS := scan bist_clean bist_faulty reset
SIM_LOGS := $(foreach level,hds_port hds_top,$(foreach run,$(SIM_RUNS),$(SIM_DIR)/$(level)/$(run).log))

$(BUILD)/handoff.inputs: $(HANDOFF_FILES) FORCE
	$(call stamp,$(HANDOFF_FILES) $(wildcard $(SIM_LOGS)),$(HANDOFF) $(SIM_LOGS))

$(HANDOFF_DIR)/MANIFEST: $(BUILD)/handoff.inputs
	@for log in $(SIM_LOGS); do \
	  summary=$$(grep -E "^(scan|bist|reset) hds_" $$log 2>/dev/null | tail -1); \
	  case "$$summary" in *PASS) ;; *) echo "handoff: $$log has no passing result"; exit 1 ;; esac; \
	  netlists="$(PORT_DIR)/10_final.v"; \
	  case $$log in */hds_top/*) netlists="$$netlists $(TOP_DIR)/10_final.v" ;; esac; \
	  for netlist in $$netlists; do \
	    test $$log -nt $$netlist || { echo "handoff: $$log is older than $$netlist"; exit 1; }; \
	  done; \
	done
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/hds_port $(HANDOFF_DIR)/hds_top $(HANDOFF_DIR)/sim
	@for pair in $(HANDOFF); do cp $${pair%%=*} $(HANDOFF_DIR)/$${pair#*=} || exit 1; done
	@for log in $(SIM_LOGS); do \
	  cp $$log $(HANDOFF_DIR)/sim/$$(basename $$(dirname $$log))_$$(basename $$log) || exit 1; \
	done
	@cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	@cd $(HANDOFF_DIR) && find . -type f | sort | xargs ls -l | awk '{ printf "handoff: %12d  %s\n", $$5, $$9 }'

handoff: $(HANDOFF_DIR)/MANIFEST

# models
ifneq ($(wildcard formal/model.mk),)
include formal/model.mk
else
model:
	@echo "formal/model.mk is missing, so no model was checked"
	@exit 1
endif

# continuous integration
# Every step runs even after a failure, so one run shows all that is broken. The two bench steps run beside
# the layout steps, each in its own log, because the mutants take most of the time.
CI_BENCH_STEPS := bench-port bench-top
CI_STEPS := synth-port place-port equivalence-port-scan early-port synth-top early-top check-floorplan vt-share
CI_LOGS := $(BUILD)/ci

ci:
	@mkdir -p $(CI_LOGS)
	@for step in $(CI_BENCH_STEPS); do \
	  ( $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; echo $$? > $(CI_LOGS)/$$step.status ) & \
	done; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	wait; \
	for step in $(CI_BENCH_STEPS); do \
	  echo "ci: $$step"; \
	  tail -12 $(CI_LOGS)/$$step.log; \
	  if [ "$$(cat $(CI_LOGS)/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# bump feed points of the top for sign-off's drop analysis, generated from the routed top
bumps: $(TOP_DIR)/10_final.def
	@{ python3 scripts/bumps.py $< | grep '^# [GBT]' | sed "s|from .*\.|from the top's routed DEF (make bumps).|"; \
	  echo "[power]"; python3 scripts/bumps.py $< | grep '^sources'; } > signoff/hds_top_bumps.toml
