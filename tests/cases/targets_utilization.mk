# Targets case: a utilization target that the floorplan does not meet

include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/lmu_quad/config.mk
export LMU_UTILIZATION = 60
