include tools/tools.mk
include flow/bank/bank.mk
include flow/top/top.mk
include tools/equiv.mk
include ci.mk

.DEFAULT_GOAL := all

.PHONY: all
all: bank top
