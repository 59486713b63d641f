.PHONY: route-top report-top gds-top picture-top flat-timing views-top sdc-top

# top from placement to the routed database
# Tree and func repair, capture and shift repair, routing, then one repair round on the routed wires in each
# mode with func last, fillers and extraction.
TOP_ROUTE_STAGES := top_cts top_capture top_shift top_route
TOP_ECO_MODES := capture shift func

$(TOP_DIR)/top_finish.inputs: $(TOP_DIR)/6_legalize.def FORCE
	$(call stamp,$< $(LAYOUT_SCRIPTS) $(wildcard constraints/hds_top/*.sdc) $(LAYOUT_HOOKS),$(TOP_ROUTE_STAGES) $(TOP_ECO_MODES) $(PNR_FLAGS))

$(TOP_DIR)/10_final.def: $(TOP_DIR)/top_finish.inputs $(PORT_VIEW_LIB)
	$(call run_stages,hds_top,$(TOP_LAYOUT_VIEWS),$(TOP_ROUTE_STAGES))
	@for mode in $(TOP_ECO_MODES); do \
	  echo "layout: hds_top top_eco $$mode"; \
	  env $(call LAYOUT_ENV,hds_top) $(TOP_LAYOUT_VIEWS) ECO_MODE=$$mode \
	    $(PNR) $(PNR_FLAGS) -exit flow/top_eco.tcl > $(TOP_DIR)/top_eco_$$mode.log 2>&1 \
	    || { tail -30 $(TOP_DIR)/top_eco_$$mode.log; exit 1; }; \
	done
	$(call run_stages,hds_top,$(TOP_LAYOUT_VIEWS),top_finish)

$(TOP_DIR)/10_final.v $(TOP_DIR)/10_final.spef: $(TOP_DIR)/10_final.def

route-top: $(TOP_DIR)/10_final.def

# views of the top, against the partition's views of each corner
TOP_CORNERS := slow fast
TOP_VIEWS := $(TOP_DIR)/abstract/hds_top.lef $(foreach corner,$(TOP_CORNERS),$(TOP_DIR)/abstract/hds_top_$(corner).lib)
TOP_VIEW_SOURCES = $(TOP_DIR)/10_final.spef flow/config/hds_top.tcl $(wildcard constraints/hds_top/*.sdc) \
	$(PORT_VIEW_LEF) $(PORT_VIEW_LIB) $(wildcard $(PORT_VIEW_LIB:_slow.lib=_fast.lib))

$(TOP_DIR)/views.inputs: $(TOP_DIR)/10_final.def $(PORT_VIEWS) FORCE
	$(call stamp,$< $(TOP_VIEW_SOURCES) $(VIEW_INPUTS),$(TOP_CORNERS) $(PNR_FLAGS))

$(TOP_VIEWS) &: $(TOP_DIR)/views.inputs
	$(call write_views,hds_top,$(TOP_LAYOUT_VIEWS),$(TOP_CORNERS),$(TOP_VIEWS))

views-top: $(TOP_VIEWS)

TOP_SDC_FILES := $(foreach mode,$(MODES),$(TOP_DIR)/sdc/$(mode).sdc)

$(TOP_DIR)/sdc.inputs: $(TOP_DIR)/10_final.def $(PORT_VIEWS) FORCE
	$(call stamp,$< $(TOP_VIEW_SOURCES) $(SDC_INPUTS),$(MODES) $(PNR_FLAGS))

$(TOP_SDC_FILES) &: $(TOP_DIR)/sdc.inputs
	$(call write_sdc,hds_top,$(TOP_LAYOUT_VIEWS),$(TOP_SDC_FILES))

sdc-top: $(TOP_SDC_FILES)

# timing of one stage in every mode, at both corners
TOP_REPORT_STAGE ?= 10_final

report-top:
	@for mode in $(MODES); do \
	  for corner in $(TOP_CORNERS); do \
	    env $(call LAYOUT_ENV,hds_top) $(TOP_LAYOUT_VIEWS) SDC=constraints/hds_top/$$mode.sdc \
	      STAGE=$(TOP_REPORT_STAGE) MODE=$$mode CORNER=$$corner \
	      $(PNR) $(PNR_FLAGS) -exit flow/top_report.tcl > $(TOP_DIR)/report_$(TOP_REPORT_STAGE)_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(TOP_DIR)/report_$(TOP_REPORT_STAGE)_$${mode}_$$corner.log; exit 1; }; \
	    grep -h "^worst slack\|^tns" $(TOP_DIR)/reports/$(TOP_REPORT_STAGE)_$${mode}_$$corner.rpt | paste -sd ' ' \
	      | sed "s/^/$$mode $$corner: /"; \
	  done; \
	done

# GDS
# The kit's SRAMs have no drawn layout. Until the partition's GDS exists its cell stays empty as well, and the
# merge names every empty cell that it lets pass.
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PORT_GDS ?= $(wildcard $(PORT_DIR)/hds_port.gds)
TOP_EMPTY_CELLS = fakeram.*$(if $(PORT_GDS),,|hds_port)

$(TOP_DIR)/hds_top.gds: $(TOP_DIR)/10_final.def $(PORT_GDS)
	python3 flow/top_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(LEF_FILES) $(PORT_VIEW_LEF)) $(addprefix --gds ,$(PORT_GDS) $(CELL_GDS)) \
	  --allow-empty '$(TOP_EMPTY_CELLS)' --out $@

gds-top: $(TOP_DIR)/hds_top.gds

$(TOP_DIR)/hds_top_final.png: $(TOP_DIR)/10_final.def
	env $(call LAYOUT_ENV,hds_top) $(TOP_LAYOUT_VIEWS) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/top_picture.tcl > $(TOP_DIR)/picture.log 2>&1

picture-top: $(TOP_DIR)/hds_top_final.png

# flat timing across the hierarchy
# Both levels' routed netlists and parasitics, every mode at both corners. It fails on a setup miss at the slow
# corner or a hold miss at either.
PORT_FINAL_NETLIST ?= $(PORT_DIR)/10_final.v
PORT_FINAL_SPEF ?= $(PORT_DIR)/10_final.spef
FLAT_ENV = RESULTS=$(TOP_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(NUM_THREADS) LAYOUT_HOOKS=tools/hooks \
	PORT_NETLIST=$(PORT_FINAL_NETLIST) PORT_SPEF=$(PORT_FINAL_SPEF) \
	TOP_NETLIST=$(TOP_DIR)/10_final.v TOP_SPEF=$(TOP_DIR)/10_final.spef

flat-timing: $(TOP_DIR)/10_final.v $(TOP_DIR)/10_final.spef $(PORT_FINAL_NETLIST) $(PORT_FINAL_SPEF)
	@mkdir -p $(TOP_DIR)/flat
	@failed=0; \
	for mode in $(MODES); do \
	  for corner in $(TOP_CORNERS); do \
	    env $(FLAT_ENV) SDC=constraints/hds_top/$$mode.sdc MODE=$$mode CORNER=$$corner \
	      $(PNR) $(PNR_FLAGS) -exit flow/flat_timing.tcl > $(TOP_DIR)/flat/$${mode}_$$corner.log 2>&1 || failed=1; \
	    grep -h "flat_timing:" $(TOP_DIR)/flat/$${mode}_$$corner.log \
	      || { echo "flat timing: $$mode $$corner did not run"; tail -5 $(TOP_DIR)/flat/$${mode}_$$corner.log; failed=1; }; \
	  done; \
	done; \
	exit $$failed
