# Top level

export DESIGN_NAME      = aca_top
export VERILOG_FILES    = $(wildcard $(PROJECT_ROOT)/rtl/pkg/*.sv) \
                          $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv) \
                          $(wildcard $(PROJECT_ROOT)/rtl/mem/*.sv) \
                          $(wildcard $(PROJECT_ROOT)/rtl/tile/*.sv) \
                          $(wildcard $(PROJECT_ROOT)/rtl/frontend/*.sv) \
                          $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)
export SDC_FILE         = $(PROJECT_ROOT)/constraints/func/aca_top.sdc

# Keep the partitions as black boxes, so that their RTL stays out of the netlist
export SYNTH_BLACKBOXES = aca_frontend aca_tile

include $(PROJECT_ROOT)/flow/synth/common.mk
