# msr_top: synthesis, layout and the project's own checks

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk

.DEFAULT_GOAL := place
