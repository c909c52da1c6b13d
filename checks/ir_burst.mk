# IR DROP IN AN ALL-FAIL BURST
# From an empty log one bank is written in every core cycle until the log is full (about 38 us
# for 4,400 records), which the workload's activity for sign-off does not hold. The static drop
# of each rail is found with the burst's activity on the routed layout, fed from the supply pads.
# The chip's inputs toggle once in five core cycles, and the logic takes its activity from them.
IR_BURST_DIR ?= $(CHECKS_DIR)/ir_burst
IR_BURST_DEF ?= $(ROUTED_DEF)
IR_BURST_SPEF ?= $(PARASITICS_DIR)/typ_1p20V_25C.spef
IR_BURST_SDC ?= $(FUNC_SDC)
IR_BURST_ACTIVITY ?= 0.2
IR_BURST_LIMIT ?= 3

IR_BURST_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
IR_BURST_LEF ?= $(addprefix $(IR_BURST_PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef $(LOG_SRAM).lef \
    sg13g2_io.lef bondpad_70x70.lef)
IR_BURST_LIBERTY ?= $(IR_BURST_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $(IR_BURST_PLATFORM)/lib/$(LOG_SRAM)_typ_1p20V_25C.lib \
    $(RING_LIBERTY) tests/bondpad_70x70.lib

check-ir-burst:
	@mkdir -p $(IR_BURST_DIR)
	@$(call check_session,ir_burst,ir_burst,IR_LEF="$(IR_BURST_LEF)" IR_LIBERTY="$(IR_BURST_LIBERTY)" \
	    IR_DEF=$(IR_BURST_DEF) IR_SDC="$(IR_BURST_SDC)" IR_SPEF=$(IR_BURST_SPEF) IR_SRAM=$(LOG_SRAM) \
	    IR_CLOCK=clk_core IR_ACTIVITY=$(IR_BURST_ACTIVITY) IR_POWER_NET=VDD IR_GROUND_NET=VSS IR_VOLTAGE=1.2 \
	    IR_LIMIT=$(IR_BURST_LIMIT) IR_DIR=$(IR_BURST_DIR) \
	    $(CHECK_OPENROAD) -no_init -no_splash -threads $(THREADS) -exit checks/ir_burst.tcl)
	@$(call check_verdict,ir_burst,ir_burst)

# A limit far below any drop of the layout must fail, and so must the layout without the first
# VDD supply pad cell, whose bond pad is then left without a source.
IR_BURST_PAD_CASE = $(CHECKS_DIR)/faults/ir_burst_pad_gone.def
IR_BURST_GONE_PAD = $(shell sed -n -e 's/^ *- \([^ ]*\) sg13g2_IOPadVdd .*/\1/p' $(IR_BURST_DEF) | sort | head -n 1)

$(IR_BURST_PAD_CASE): $(IR_BURST_DEF)
	@mkdir -p $(@D)
	@awk -v pad="$(IR_BURST_GONE_PAD)" '/^COMPONENTS/ { print "COMPONENTS " $$2 - 1 " ;"; next } \
	    $$1 == "-" && $$2 == pad && $$3 == "sg13g2_IOPadVdd" { gone = 1; next } \
	    { gsub("\\( " pad " [a-z]+ \\)", "") } \
	    { print } \
	    END { exit !gone }' $< > $@ || { rm -f $@; echo "no supply pad $(IR_BURST_GONE_PAD) in $<"; exit 1; }

check-ir-burst-fault: $(IR_BURST_PAD_CASE)
	@$(call expect_miss,check-ir-burst,IR_BURST_LIMIT=0.01,MISS VDD drop [0-9.]* % is over the 0.01 % limit)
	@$(call expect_miss,check-ir-burst,IR_BURST_DEF=$(IR_BURST_PAD_CASE),MISS bond pad [^ ]*$(IR_BURST_GONE_PAD) of VDD has no supply pad)

.PHONY: check-ir-burst check-ir-burst-fault
