# Tool commands of the project's own checks (scripts/checks.mk)

# Cell models without delays, from the kit's typical Liberty. Clock gates get
# no model from synthesis, so sim/cells supplies the one the design uses.
CHECKS_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
CHECKS_LIBS = $(foreach group,AO OA INVBUF SIMPLE,$(foreach vt,LVT SLVT,$(wildcard $(CHECKS_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib.gz))) \
  $(CHECKS_LIB_DIR)/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib $(CHECKS_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib

$(CELL_MODELS):
	mkdir -p $(dir $@)
	$(SYNTH_EXE) models $(addprefix --lib ,$(CHECKS_LIBS)) -o $@.part > $(dir $@)models.log 2>&1 \
	  || { cat $(dir $@)models.log; exit 1; }
	mv $@.part $@

# Simulator command templates: {files} is a file list, {top} the bench
CHECK_SIM_GATES = $(SIM_EXE) sim -nospecify --threads $(THREADS) -f {files} --top {top}
CHECK_SIM_RTL = $(SIM_EXE) sim --threads $(THREADS) --timescale 1ns/1ps -f {files} --top {top}

# Timer sessions of the stall report: {script} is the Tcl script
CHECK_TIMER = $(PNR_CMD) -threads $(THREADS) {script}
