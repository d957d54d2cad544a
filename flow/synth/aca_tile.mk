# Row tile

export DESIGN_NAME   = aca_tile
export VERILOG_FILES = $(wildcard $(PROJECT_ROOT)/rtl/pkg/*.sv) \
                       $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv) \
                       $(wildcard $(PROJECT_ROOT)/rtl/mem/*.sv) \
                       $(wildcard $(PROJECT_ROOT)/rtl/tile/*.sv)
export SDC_FILE      = $(PROJECT_ROOT)/constraints/func/aca_tile.sdc

include $(PROJECT_ROOT)/flow/synth/common.mk
