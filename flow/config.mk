export DESIGN_NAME = libeccio_duc
export PLATFORM    = asap7
export NUM_CORES   = 4

# SOURCES
export VERILOG_FILES      ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE            = constraints/libeccio_duc_func.sdc
export SYNTH_HDL_FRONTEND  = slang

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# SYNTHESIS
# LVT alone at synthesis. SLVT is added only by repair after placement, where its share is counted.
export CORNER       = WC
export ASAP7_USE_VT = LVT
export SYNTH_SCRIPT = flow/synth.tcl
export SYNTH_REPEATABLE_BUILD = 1

# The two NCO quarter-wave tables come out as 2048 x 15 ROMs, which yosys maps to logic.
export SYNTH_MEMORY_MAX_BITS = 30720

# The stock adder map (FAx1, HAxp5) and yosys's internal ABC pass give slow arithmetic at this period.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Despite its name, the area script maps for delay. It met the period at SS with ideal clocks,
# where the speed script left the equalizer accumulator 369 ps short, for 3% more area.
export ABC_AREA = 1
