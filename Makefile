BLOCK ?= memctl
CONFIG ?= full
STAMPS = build/$(BLOCK)-$(CONFIG)/stamps
STAGE = flow/stage.sh
FLOW = flow/flow.sh $(BLOCK) $(CONFIG)
START_INPUTS = blocks/$(BLOCK)/rtl blocks/$(BLOCK)/constraints blocks/$(BLOCK)/flow

.PHONY: test start baseline tool judge compare all model

test:
	tests/run.sh

start:
	$(STAGE) $(STAMPS)/start.stamp $(START_INPUTS) -- $(FLOW) start

baseline: start
	$(STAGE) $(STAMPS)/base.stamp $(STAMPS)/start.stamp -- \
	  sh -c '$(FLOW) copy base && $(FLOW) finish base'

tool: start
	$(STAGE) $(STAMPS)/cgopt.stamp $(STAMPS)/start.stamp tool flow/cgopt_run.tcl -- \
	  sh -c '$(FLOW) copy cgopt && $(FLOW) cgopt cgopt && $(FLOW) finish cgopt'

judge: baseline tool
	$(STAGE) $(STAMPS)/judge-base.stamp $(STAMPS)/base.stamp flow/judge signoff -- \
	  flow/judge.sh $(BLOCK) $(CONFIG) base
	$(STAGE) $(STAMPS)/judge-cgopt.stamp $(STAMPS)/cgopt.stamp flow/judge signoff -- \
	  flow/judge.sh $(BLOCK) $(CONFIG) cgopt

compare: judge
	flow/compare.sh $(BLOCK) $(CONFIG)

all: compare

model:
	$(MAKE) -C model model
