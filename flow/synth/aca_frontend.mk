# Front end

export DESIGN_NAME   = aca_frontend
export VERILOG_FILES = $(wildcard $(PROJECT_ROOT)/rtl/pkg/*.sv) \
                       $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv) \
                       $(wildcard $(PROJECT_ROOT)/rtl/mem/*.sv) \
                       $(wildcard $(PROJECT_ROOT)/rtl/frontend/*.sv)
export SDC_FILE      = $(PROJECT_ROOT)/constraints/func/aca_frontend.sdc

include $(PROJECT_ROOT)/flow/synth/common.mk
