# Top-level synthesis, channel partitions as black boxes
export PLATFORM = asap7
export DESIGN_NAME = douai_age
export VERILOG_FILES = $(FLOW_RTL_FILES)
export SDC_FILE = $(FLOW_SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = age_channel

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Slow corner, LVT for flops and clock buffers. SLVT is left to the resizer's
# Vt swap on critical paths, because mapping with it gave over a third SLVT cells.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# Mapping for a 1.0 GHz clock
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Every module kept, for cell counts by unit
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
