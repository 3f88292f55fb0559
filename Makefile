.DEFAULT_GOAL := all

include mk/*.mk

.PHONY: all
all: flow
