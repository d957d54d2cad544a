# Synthesis settings for every level

export PLATFORM               = asap7
export PLATFORM_DIR           = $(FLOW_HOME)/platforms/asap7
export CORNER                 = WC
export ASAP7_USE_VT           = LVT

# Front end and mapping
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 800

# SRAM views, typical only
export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                                $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                                $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY        = fake.*
