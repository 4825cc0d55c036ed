# Targets case: settings that claim stitched chains before the stitch pass

include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/lmu_quad/config.mk
export LMU_SCAN_STITCHED = 1
