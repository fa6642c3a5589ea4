SIM_TOOL ?= poppy
SIM_THREADS ?= 4

SIM_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_SRAM_MODELS = $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(macro).v)

# netlist run in four states from X, cells without their timing
# $(call sim_netlist,TOP,FILES,PLUSARGS)
sim_netlist = $(SIM_TOOL) sim --top $(1) -nospecify --seed 1 --threads $(SIM_THREADS) \
              $(SIM_CELL_MODELS) $(SIM_SRAM_MODELS) $(2) $(3)
