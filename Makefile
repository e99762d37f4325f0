# Bohinj-LFS build. Every result is rebuilt from the committed files.
SHELL := /bin/bash
BUILD ?= build

.PHONY: all
all: test

include $(sort $(wildcard mk/*.mk))
