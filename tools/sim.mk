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

# rtl run with the cell models as a library and the SRAM models' functional
# views; one thread each, because the bench's runs go two at a time and a
# single thread ran the differential bench fastest
# $(call sim_rtl,TOP,FILES,SEED,PLUSARGS)
sim_rtl = $(SIM_TOOL) sim --top $(1) --timescale 1ns/1ps +define+FUNCTIONAL --seed $(3) --threads 1 --build-threads 1 \
          $(addprefix -v ,$(SIM_CELL_MODELS)) $(2) $(4)
