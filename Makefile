include tools/tools.mk
include flow/bank/bank.mk
-include flow/top/top.mk

.DEFAULT_GOAL := all

.PHONY: all
all: bank
