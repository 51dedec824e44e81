# utr partition

.DEFAULT_GOAL := place

include tools/flow.mk
