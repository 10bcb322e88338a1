include tools/tools.mk
include flow/bank/bank.mk
include flow/top/top.mk
include ci.mk

.DEFAULT_GOAL := all

.PHONY: all
all: bank top
