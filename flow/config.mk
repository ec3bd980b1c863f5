NTM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# DESIGN
export DESIGN_NAME = ntm
export DESIGN_NICKNAME = ntm
export PLATFORM = asap7
export VERILOG_FILES ?= $(addprefix $(NTM_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(NTM_ROOT)/design.json'))['files']))"))
export SDC_FILE = $(NTM_ROOT)/constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889

# MACROS
MACRO_NAMES = fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The register files ship without layout, so their GDS cells stay empty.
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# Slow corner, LVT first so that flops and clock buffers are LVT. The stock adder map and ABC's
# generic pass gave slow arithmetic at this size; Kogge-Stone carry logic and one delay-driven ABC
# pass against the liberty serve better.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Units keep their own modules, so that equal registers in different lanes are not merged and every
# cell keeps its unit's name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
