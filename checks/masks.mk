# MASK LIST
# The layouts of two releases are compared layer by layer, flat over the top cell. Every layer
# that differs must be in MASK_ALLOWED, given as kit names (wildcards allowed) or layer/datatype
# pairs. For the metal ECO these are the wiring, via and metal fill layers below TopMetal1.
MASK_BASE_GDS ?= $(DESIGN_DIR)/final/$(TOP).gds
MASK_ECO_GDS ?= $(ECO_BUILD)/final/$(TOP).gds
MASK_REPORT ?= $(ECO_BUILD)/checks/mask_list.rpt
MASK_ALLOWED ?= Metal[1-5].drawing Metal[1-5].filler Via[1-4].drawing
MASK_LAYER_PROPERTIES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# As in the other checks, a run that ends without its verdict line is given a FAIL line.
mask-list:
	@mkdir -p $(dir $(MASK_REPORT)); rm -f $(MASK_REPORT); \
	CHECK_REPORT=$(MASK_REPORT) $(CHECK_PYTHON) checks/mask_list.py $(MASK_BASE_GDS) $(MASK_ECO_GDS) \
	    --layer-properties $(MASK_LAYER_PROPERTIES) --allowed "$(MASK_ALLOWED)" --threads $(THREADS) \
	    > $(basename $(MASK_REPORT)).log 2>&1; status=$$?; \
	if ! tail -n 1 $(MASK_REPORT) 2>/dev/null | grep -q "^mask_list \(PASS\|FAIL\)"; then \
	    tail -n 5 $(basename $(MASK_REPORT)).log; \
	    echo "mask_list FAIL: stopped before its verdict (exit $$status), see $(basename $(MASK_REPORT)).log" >> $(MASK_REPORT); \
	elif [ $$status -ne 0 ] && tail -n 1 $(MASK_REPORT) | grep -q "^mask_list PASS"; then \
	    echo "mask_list FAIL: the script exited with $$status, see $(basename $(MASK_REPORT)).log" >> $(MASK_REPORT); \
	fi; \
	cat $(MASK_REPORT); \
	tail -n 1 $(MASK_REPORT) | grep -q "^mask_list PASS"

# A copy of the ECO layout with one box on GatPoly and one on TopMetal2, in the die corner
# where neither layer has a shape, must fail on both layers. A layout that cannot be read
# must fail too.
MASK_CASE = $(CHECKS_DIR)/faults/mask_list_base_layers.gds
MASK_FAULT_ARGS = MASK_REPORT=$(CHECKS_DIR)/faults/mask_list.rpt

$(MASK_CASE): tests/cases/mask_list_shapes.py $(MASK_ECO_GDS)
	@mkdir -p $(@D)
	@$(CHECK_PYTHON) tests/cases/mask_list_shapes.py $(MASK_ECO_GDS) $@ \
	    --box 5/0 20 20 21 21 --box 134/0 20 30 25 35

mask-list-fault: $(MASK_CASE)
	@$(call expect_miss,mask-list,$(MASK_FAULT_ARGS) MASK_ECO_GDS=$(MASK_CASE),MISS 5/0 GatPoly.drawing differs)
	@grep -e "MISS 134/0 TopMetal2.drawing differs" $(CHECKS_DIR)/faults/mask-list.out || \
	    { echo "mask-list missed the box on TopMetal2"; exit 1; }
	@$(call expect_miss,mask-list,$(MASK_FAULT_ARGS) MASK_ECO_GDS=$(CHECKS_DIR)/faults/missing.gds,MISS cannot read the eco layout)

.PHONY: mask-list mask-list-fault
