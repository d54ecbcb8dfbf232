# The top's static drop, partitions at one node and spread over their vias (run r13)

# The analysis runs in OpenROAD, as sign-off's does. It reads the routed DEF,
# because OpenROAD can't read the layout tool's database. IR_RUN is the ir
# folder of the top's sign-off run, which gives the top's instance powers and
# the drop that the model at the instance must reproduce.
IR_MODEL ?= $(B)/ir_model
IR_RUN ?= $(B)/signoff/sutri_pfu/ir
IR_MODEL_DEF ?= $(B)/sutri_pfu/final.def
IR_BANK_REPORT ?= $(B)/signoff/sutri_bank/report.json
IR_COVER_REPORT ?= $(B)/signoff/sutri_cover/report.json

.PHONY: ir-model
ir-model:
	@mkdir -p $(IR_MODEL)
	DEF=$(IR_MODEL_DEF) IR_RUN=$(IR_RUN) OUT_DIR=$(IR_MODEL) \
	  REPORT_sutri_bank=$(IR_BANK_REPORT) REPORT_sutri_cover=$(IR_COVER_REPORT) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/ir_model.tcl > $(IR_MODEL)/ir_model.log 2>&1 \
	  || { grep -E "^(FAIL|Error|\[ERROR)|^sign-off|^ir model" $(IR_MODEL)/ir_model.log | tail -30; exit 1; }
	@grep -E "^(sign-off|ir model)" $(IR_MODEL)/ir_model.log
