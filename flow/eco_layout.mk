# METAL ECO
# A functional change made on a finished layout with its spare cells alone. The table in
# ECO_CONNECTIONS gives every pin that changes net; flow/eco_metal.tcl applies it to the final
# database of the base layout and routes the touched nets again, and the final steps then
# write the database, DEF, netlist and GDS of the new release into ECO_BUILD.
ECO_BUILD ?= $(BUILD_DIR)/$(DESIGN)_eco
ECO_CONNECTIONS ?= eco/site_off.csv
ECO_FINAL_DB = $(ECO_BUILD)/final/$(TOP).odb
ECO_STAMP = $(ECO_BUILD)/stamps/eco_metal.sha256

.PHONY: eco-layout eco-metal-stage

$(ECO_STAMP): $(LAYOUT_STAMPS)/final.sha256 FORCE
	$(call content_stamp,cat $< && sha256sum flow/eco_metal.tcl flow/route_layers.tcl $(FINAL_SCRIPTS) $(ECO_CONNECTIONS))

# A make that reads the ECO's own layout as its design (the ECO's checks) has no base to build on.
ifneq ($(abspath $(ECO_FINAL_DB)),$(abspath $(FINAL_DB)))
$(ECO_FINAL_DB): $(ECO_STAMP) | $(FINAL_DB) layout-tool
	rm -rf $(ECO_BUILD)/eco $(ECO_BUILD)/final $(ECO_BUILD)/flow
	mkdir -p $(ECO_BUILD)/flow/results/ihp-sg13g2/collagen/base
	cp $(LAYOUT_RESULTS)/5_route.sdc $(ECO_BUILD)/flow/results/ihp-sg13g2/collagen/base/
	$(MAKE) --no-print-directory eco-metal-stage LAYOUT_BUILD=$(ECO_BUILD) ECO_BASE_DB=$(abspath $(FINAL_DB))
endif

eco-metal-stage: | layout-tool
	mkdir -p $(ECO_DIR)
	LAYOUT_ECO_IN=$(ECO_BASE_DB) LAYOUT_ECO_OUT=$(abspath $(ECO_DIR))/$(TOP).odb LAYOUT_REPORT=$(abspath $(ECO_DIR))/eco.rpt \
	    ECO_CONNECTIONS=$(abspath $(ECO_CONNECTIONS)) $(call LAYOUT_RUN,flow/eco_metal.tcl)
	@test -f $(ECO_DIR)/$(TOP).odb
	$(call layout_final,$(ECO_DIR)/$(TOP).odb)

eco-layout: $(ECO_FINAL_DB)
	@cat $(ECO_BUILD)/eco/eco.rpt
