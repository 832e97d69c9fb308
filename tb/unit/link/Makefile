# Link receive path: unit tests, lane 0 place and route, all four links together, out-of-context timing
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/link

.PHONY: all test pnr pnr-four ooc

all: test

test:
	./run.sh $(BUILD)

pnr:
	./pnr_lane0.sh $(BUILD)/pnr_lane0

pnr-four:
	./pnr_four.sh $(BUILD)/pnr_four

ooc:
	./ooc.sh $(BUILD)/ooc
