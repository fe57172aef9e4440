include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The patched tile keeps the released outline, rows and pin places in both grades, so that
# the top's closed layout takes it as it stands.
undefine CORE_UTILIZATION
undefine CORE_ASPECT_RATIO
undefine CORE_MARGIN
export DIE_AREA = 0 0 67.052 67.052
export CORE_AREA = 1 1 66.052 66.052
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/ptr_tile/pins_1062.tcl
