# Targets case: signals allowed above Metal5

include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/lmu_quad/config.mk
export MAX_ROUTING_LAYER = TopMetal1
