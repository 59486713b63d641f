# layout and views of the partition
# The finish stage writes the GDS, the netlist and the SPEF beside the final database.
$(PORT_DIR)/hds_port.gds $(PORT_DIR)/10_final.v $(PORT_DIR)/10_final.spef: $(PORT_DIR)/10_final.def ;

layout-port: $(PORT_DIR)/hds_port.gds

# views of a finished level
# LEF and Liberty come from the final database and its SPEF under the func constraints. Each corner is written
# in a session of its own, so that the fast view gets no slow delays, and the LEF comes with the slow one.
# $(call write_views,level,views of its partitions,corners,files written)
VIEW_INPUTS := flow/abstract.tcl flow/setup.tcl tools/tools.mk tools/hooks/abstract.tcl

define write_views
	@rm -f $(4)
	@for corner in $(3); do \
	  echo "layout: $(1) view $$corner"; \
	  env $(call LAYOUT_ENV,$(1)) $(2) VIEW_STAGE=10_final VIEW_CORNER=$$corner \
	    $(PNR) $(PNR_FLAGS) -exit flow/abstract.tcl > $(BUILD)/$(1)/abstract_$$corner.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/abstract_$$corner.log; exit 1; }; \
	done
	$(call written,$(4))
endef

# constraints of each mode, written from the final database
# The written files resolve the port budgets against the layout's own clock arrival, so they read without the
# interface file or the helper that the constraints source.
# $(call write_sdc,level,views of its partitions,files written)
SDC_INPUTS := flow/sdc.tcl flow/setup.tcl tools/tools.mk

define write_sdc
	@rm -f $(3)
	@for mode in $(MODES); do \
	  echo "layout: $(1) constraints $$mode"; \
	  env $(call LAYOUT_ENV,$(1)) $(2) SDC=constraints/$(1)/$$mode.sdc MODE=$$mode \
	    $(PNR) $(PNR_FLAGS) -exit flow/sdc.tcl > $(BUILD)/$(1)/sdc_$$mode.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/sdc_$$mode.log; exit 1; }; \
	done
	$(call written,$(3))
endef

define written
	@for file in $(1); do test -s $$file || { echo "$$file was not written"; exit 1; }; done
endef

# The partition's typical view is for sign-off alone.
VIEW_CORNERS := slow fast typical
PORT_VIEWS := $(PORT_DIR)/abstract/hds_port.lef $(foreach corner,$(VIEW_CORNERS),$(PORT_DIR)/abstract/hds_port_$(corner).lib)

$(PORT_DIR)/views.inputs: $(PORT_DIR)/10_final.def FORCE
	$(call stamp,$< $(PORT_DIR)/10_final.spef $(VIEW_INPUTS) flow/config/hds_port.tcl $(wildcard constraints/hds_port/*.sdc),$(VIEW_CORNERS) $(PNR_FLAGS))

$(PORT_VIEWS) &: $(PORT_DIR)/views.inputs
	$(call write_views,hds_port,,$(VIEW_CORNERS),$(PORT_VIEWS))

views-port: $(PORT_VIEWS)

PORT_SDC_FILES := $(foreach mode,$(MODES),$(PORT_DIR)/sdc/$(mode).sdc)

$(PORT_DIR)/sdc.inputs: $(PORT_DIR)/10_final.def FORCE
	$(call stamp,$< $(PORT_DIR)/10_final.spef $(SDC_INPUTS) flow/config/hds_port.tcl $(wildcard constraints/hds_port/*.sdc),$(MODES) $(PNR_FLAGS))

$(PORT_SDC_FILES) &: $(PORT_DIR)/sdc.inputs
	$(call write_sdc,hds_port,,$(PORT_SDC_FILES))

sdc-port: $(PORT_SDC_FILES)

.PHONY: layout-port views-port sdc-port

# picture of the routed partition
$(PORT_DIR)/hds_port_10_final.png: $(PORT_DIR)/10_final.def
	env $(call LAYOUT_ENV,hds_port) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(PORT_DIR)/picture.log 2>&1

picture-port: $(PORT_DIR)/hds_port_10_final.png

.PHONY: picture-port
