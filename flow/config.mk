# ORFS settings for synthesis of qrb; placement and later stages are our own Tcl
export DESIGN_NAME     = qrb
export DESIGN_NICKNAME = qrb
export PLATFORM        = asap7

export VERILOG_FILES = $(QRB_VERILOG_FILES)
export SDC_FILE      = $(QRB_SDC)

# Front end
export SYNTH_HDL_FRONTEND = slang
# No array becomes a memory. Yosys merged the entries of the bucket levels and the
# urgency sums into wide memory words and named the flops by word, so names such as
# u_bucket.level[1][0] (bucket 16, bit 0) pointed at other entries of the RTL's array,
# and the split of the sums into words changed from one synthesis to the next.
export SYNTH_SLANG_ARGS = --no-implicit-memories
export SYNTH_HIERARCHICAL = 0

# Corner and cells
# Synthesis maps against the slow corner. LVT is the base flavour, SLVT is added by the
# placement repair only. DONT_USE_CELLS comes from flow.mk on the command line because
# the platform's own assignment would replace a value set here. SYNTH_ARGS keeps its
# default: -noabc gave 258 ps of negative slack before placement against 209 without it.
export CORNER         = WC
export ASAP7_USE_VT  ?= LVT
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1176

# SRAM macro
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The SDC's port driver is an RVT buffer, so its library is read as well. RVT cells are
# in DONT_USE_CELLS and have no LEF here, so they never enter the netlist.
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export GDS_ALLOW_EMPTY = fake.*
