# SIMULATOR
# Four-state runs of the project's own checks. The kit has cell models for RVT alone. The LVT and SLVT cells have
# the same functions, so their models are copies renamed at run time.
SIM ?= poppy
SIM_CELL_SOURCE := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS := $(BUILD)/sim/cells
SIM_CELL_MODELS := $(SIM_CELLS)/asap7_R.v $(SIM_CELLS)/asap7_L.v $(SIM_CELLS)/asap7_SL.v

$(SIM_CELLS)/asap7_R.v:
	mkdir -p $(@D)
	cat $(SIM_CELL_SOURCE)/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v > $@

$(SIM_CELLS)/asap7_L.v $(SIM_CELLS)/asap7_SL.v: $(SIM_CELLS)/asap7_%.v: $(SIM_CELLS)/asap7_R.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@

# $(call simulate,TOP,FILES AND PLUSARGS)
simulate = $(SIM) sim --seed 1 --top $(1) $(2)

# $(call simulate_gates,TOP,FILES AND PLUSARGS): a netlist on the kit's cell models, without delays
simulate_gates = $(SIM) sim --seed 1 -nospecify --top $(1) $(SIM_CELL_MODELS) $(2)
