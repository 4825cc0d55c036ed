# Targets case: settings that say the chains are not stitched yet

include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/lmu_quad/config.mk
export LMU_SCAN_STITCHED = 0
