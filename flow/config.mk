export DESIGN_NAME = drv_top
export DESIGN_NICKNAME = drv
export PLATFORM = sky130hd

export VERILOG_FILES ?= $(sort $(abspath $(wildcard rtl/*.sv)))
export SDC_FILE = $(abspath constraints/drv.sdc)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1

# the stock delay script with adder cells maps slow logic on sky130hd
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12000

MACRO_VIEWS = $(abspath build/flowtmp)
export ADDITIONAL_LEFS = $(MACRO_VIEWS)/sky130_sram_1kbyte_1rw1r_8x1024_8.lef \
                         $(MACRO_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/sky130_sram_1kbyte_1rw1r_8x1024_8.lib \
                         $(MACRO_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib

CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

export MAX_ROUTING_LAYER = met4
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1
