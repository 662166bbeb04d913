# Ironwork-ECT build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export FLOW_HOME PYTHON_EXE

BUILD := build/ect
.DEFAULT_GOAL := views
THREADS ?= 14
CI_THREADS ?= 15
SIGNOFF_ARGS ?=

# Stage input lists
# Every stage output depends on its own $(BUILD)/<stage>.inputs, which holds the
# hashes of the stage's files, its settings and the list of the stage before it.
# A list is replaced only when its content differs, so a touch or a fresh checkout
# reruns nothing, and an edit reruns its stage and every stage after it. Runs
# repeat exactly only at a fixed thread count, so the count is in every list.
# The lists are written under make -n as well (the + prefix), so that a dry run
# shows only the stages that would rerun. The list that the output was built from
# is kept as <stage>.built, and a list that returns to it gets its old date back,
# so a dry run or an undone edit costs no rerun.
write_inputs = mkdir -p $(@D) && \
	{ sha256sum $(1) && printf '%s\n' $(2) && cat $(filter %.inputs,$^) /dev/null; } > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else \
	  if [[ -f $@ && $(3) -nt $@ ]]; then cp -p $@ $(@:.inputs=.built); fi; \
	  mv $@.new $@; \
	  if cmp -s $@ $(@:.inputs=.built); then touch -r $(@:.inputs=.built) $@; echo "$(@F) back to its last build"; \
	  else echo "$(@F) changed"; fi; \
	fi

.PHONY: FORCE

# Synthesis in ORFS
ORFS_WORK := $(CURDIR)/build/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/ect/base
RTL := $(sort $(wildcard rtl/*.sv))
SYNTH_INPUTS := $(RTL) design.json flow/config.mk constraints/func.sdc

# The platform sets DONT_USE_CELLS unconditionally, so it goes on make's command
# line. DFFHQx4 has no scan twin and must not be mapped.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Run ORFS serially. Under the parallel CI make, two of its synthesis targets
# each ran Yosys with the same script at once.
ORFS := $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"

# Own stages in OpenROAD
OPENROAD := openroad -exit -no_init
STAGE_ENV := ECT_BUILD=$(BUILD) ECT_THREADS=$(THREADS)
FLOOR_INPUTS := flow/floorplan.tcl flow/scan_swap.tcl flow/corners.tcl flow/picture.tcl flow/picture.py
PLACE_INPUTS := flow/place.tcl flow/corners.tcl flow/port_fences.tcl flow/port_buffers.tcl scripts/check_placed.tcl flow/picture.tcl \
	flow/picture.py constraints/func.sdc

.PHONY: synth floorplan place scan cts route eco gds views own-checks ci ci-model ci-bench ci-flow ci-eco-route ci-one-decoder signoff

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb

$(BUILD)/synth.inputs: FORCE
	+@$(call write_inputs,$(SYNTH_INPUTS),'threads=$(THREADS)' 'dont_use=$(DONT_USE)' 'flow_home=$(FLOW_HOME)',$(BUILD)/synth.v)

# ORFS judges by dates and not by make's variables, so its synthesis is cleared
# before every rerun.
$(BUILD)/synth.v: $(BUILD)/synth.inputs
	$(ORFS) clean_synth
	$(ORFS) synth 2>&1 | tee $(BUILD)/1_synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/ect/base/synth_stat.txt $(BUILD)/1_synth_stat.txt

$(BUILD)/floorplan.inputs: $(BUILD)/synth.inputs FORCE
	+@$(call write_inputs,$(FLOOR_INPUTS),'threads=$(THREADS)',$(BUILD)/2_floorplan.odb)

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.inputs | $(BUILD)/synth.v
	$(STAGE_ENV) ECT_NETLIST=$(BUILD)/synth.v $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/2_floorplan.log

$(BUILD)/place.inputs: $(BUILD)/floorplan.inputs FORCE
	+@$(call write_inputs,$(PLACE_INPUTS),'threads=$(THREADS)' 'mode=full',$(BUILD)/3_place.odb)

$(BUILD)/3_place.odb: $(BUILD)/place.inputs | $(BUILD)/2_floorplan.odb
	$(STAGE_ENV) ECT_PLACE_MODE=full $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/3_place.log

$(BUILD)/place_ci.inputs: $(BUILD)/floorplan.inputs FORCE
	+@$(call write_inputs,$(PLACE_INPUTS),'threads=$(CI_THREADS)' 'mode=ci',$(BUILD)/3_place_ci.odb)

$(BUILD)/3_place_ci.odb: $(BUILD)/place_ci.inputs | $(BUILD)/2_floorplan.odb
	$(STAGE_ENV) ECT_THREADS=$(CI_THREADS) ECT_PLACE_MODE=ci $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/3_place_ci.log

# Continuous integration
ci:
	$(MAKE) -j4 -Oline ci-model ci-bench ci-flow ci-eco-route ci-one-decoder
	signoff run signoff/ect.toml --early $(BUILD)/3_place_ci.odb
	ECT_DB=$(BUILD)/3_place_ci.odb ECT_SETTINGS=flow/config.mk ECT_CHAINS=$(CI_SCAN)/scan_chains.txt \
	  $(OPENROAD) scripts/check_floorplan.tcl

ci-model:
	python3 model/test_model.py

ci-bench:
	signoff run signoff/ect.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci

ci-flow:
	$(MAKE) THREADS=$(CI_THREADS) $(CI_SCAN)/scan_chains.txt

# The ECO stage's route recovery against a stand-in router: a route that
# leaves violations is routed again after the nets that its report names
# lose their wires, and the trunk nets with any clock net among them
# (tests/eco_route/test_eco_route.tcl)
ci-eco-route:
	mkdir -p build
	$(OPENROAD) tests/eco_route/test_eco_route.tcl 2>&1 | tee build/eco_route_test.log

# The bench on the one-decoder build (scripts/one_decoder.py), which the
# sign-off bench does not run since it overrides no parameter; then the same
# on a one-line fault that changes that build alone, which must fail
ONE_DECODER_FAULT := rtl/ect_flow_control.sv 'localparam int STAGES = (DECODERS == 1) ? 4 : 3;' \
	'localparam int STAGES = (DECODERS == 0) ? 4 : 3;'
ci-one-decoder:
	python3 scripts/one_decoder.py --work build/one_decoder
	python3 scripts/one_decoder.py --work build/one_decoder_fault --replace $(ONE_DECODER_FAULT) --expect-fail

# Scan, clock tree, routing and views
SCAN_INPUTS := flow/scan_stitch.tcl flow/corners.tcl constraints/func.sdc
CTS_INPUTS := flow/cts.tcl flow/corners.tcl flow/port_buffers.tcl flow/picture.tcl flow/picture.py \
	constraints/func.sdc
ROUTE_INPUTS := flow/route.tcl flow/clock_split.tcl flow/corners.tcl flow/names.tcl flow/picture.tcl flow/picture.py \
	flow/route_picture.py constraints/func.sdc
ECO_INPUTS := flow/eco.tcl flow/eco_skew.tcl flow/eco_vt.tcl flow/eco_clock.tcl flow/eco_extract.tcl flow/eco_clock_slew.tcl \
	flow/eco_route.tcl flow/eco_judge.tcl flow/eco_pick.py flow/eco_round_result.sh \
	scripts/clock_report.tcl flow/corners.tcl flow/names.tcl \
	flow/picture.tcl flow/picture.py constraints/func.sdc constraints/shift.sdc
VIEW_INPUTS := flow/final.tcl flow/corner_views.tcl flow/route_picture.py constraints/func.sdc \
	constraints/shift.sdc scripts/check_views.py

# The scan stage on the CI placement, in a folder of its own, so that the
# floorplan check holds the chains that the flow's settings give to the limit
CI_SCAN := $(BUILD)/ci_scan
$(CI_SCAN)/scan_chains.txt: $(BUILD)/3_place_ci.odb $(SCAN_INPUTS)
	mkdir -p $(@D)
	ln -sfn ../3_place_ci.odb $(@D)/3_place.odb
	ECT_BUILD=$(@D) ECT_THREADS=$(CI_THREADS) $(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(@D)/3_scan.log

scan: $(BUILD)/3_scan.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/6_final.odb
eco: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
views: $(BUILD)/6_final.gds

$(BUILD)/scan.inputs: $(BUILD)/place.inputs FORCE
	+@$(call write_inputs,$(SCAN_INPUTS),'threads=$(THREADS)',$(BUILD)/3_scan.odb)

$(BUILD)/3_scan.odb: $(BUILD)/scan.inputs | $(BUILD)/3_place.odb
	$(STAGE_ENV) $(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(BUILD)/3_scan.log

$(BUILD)/cts.inputs: $(BUILD)/scan.inputs FORCE
	+@$(call write_inputs,$(CTS_INPUTS),'threads=$(THREADS)',$(BUILD)/4_cts.odb)

$(BUILD)/4_cts.odb: $(BUILD)/cts.inputs | $(BUILD)/3_scan.odb
	$(STAGE_ENV) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/4_cts.log

$(BUILD)/route.inputs: $(BUILD)/cts.inputs FORCE
	+@$(call write_inputs,$(ROUTE_INPUTS),'threads=$(THREADS)',$(BUILD)/5_route.odb)

$(BUILD)/5_route.odb: $(BUILD)/route.inputs | $(BUILD)/4_cts.odb
	$(STAGE_ENV) $(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/5_route.log

$(BUILD)/eco.inputs: $(BUILD)/route.inputs FORCE
	+@$(call write_inputs,$(ECO_INPUTS),'threads=$(THREADS)',$(BUILD)/6_final.odb)

# Repair hold in shift first and then func, each in a session with its own
# constraints, since one OpenSTA session holds one mode. Each func round
# measures the clock-pin slew at the typical corner in a session of its own,
# then routes every signal net and the clock trunk nets again in detail from
# their guides, since routing only the changed nets did not converge (runs
# eco-03 and eco-05). Such a route is a new draw: in run fresh-01 the second
# round took a routed +0.8 ps to -16.3 ps. Each routed round is therefore
# extracted and timed in func and shift in sessions of their own
# (flow/eco_round_result.sh), and the next round starts from the better of
# the round and its input, a round that ends worse being reported as such.
# A round that keeps hold and the clock-pin slew limit ranks above any that
# does not, since the threshold step after the rounds recovers only setup.
# Once the choice meets the margins of flow/eco_pick.py, the rounds that
# are left are not run. A choice that misses only setup gets a trial of the
# threshold step on its extraction, and meets the margins if the swaps
# would close setup, since that step runs after the rounds anyway and
# changes no wire. Runs clean-02 and fresh-01 ended their second rounds at
# -5.3 and -16.3 ps, and their threshold steps recovered about 17 ps. Every round adds the useful skew of
# flow/eco_skew.tcl and repairs no setup, which the threshold step does
# (trial run eco-14). Every round also repairs hold in shift between its
# func repairs and its route, in a session of its own: after two func
# rounds, run eco-08 missed shift hold by 5.9 ps, and when only the third
# round did so, run fresh-03's first round left shift hold at +0.9 ps and
# the trial eco-12's second round +0.4 ps, under the rounds' stop margin of
# +2 ps, so that a round that met setup ran again for shift hold alone.
ECO_EXTRACT = $(STAGE_ENV) ECT_EXTRACT_DB=$(BUILD)/$(1) ECT_EXTRACT_SPEF=$(BUILD)/$(2)
ECO_ROUND = set -e; $(STAGE_ENV) ECT_ECO_MODE=func ECT_ECO_ROUND=$(1) ECT_ECO_THEN_SHIFT=1 $(OPENROAD) flow/eco.tcl 2>&1 | \
	  tee $(BUILD)/6_eco_func$(1).log; \
	  $(STAGE_ENV) ECT_ECO_MODE=shifthold ECT_ECO_ROUND=$(1) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/6_eco_func$(1)_shift.log
ECO_RESULT = $(STAGE_ENV) flow/eco_round_result.sh $(BUILD) $(1) 2>&1 | tee $(BUILD)/6_eco_func$(1)_result.log

# Take the choice of the round before as this round's input, or pass it on
# when it met the margins
define eco_take_pick
	set -e; \
	if [[ $$(cat $(BUILD)/6_eco_pick$(1).met) == met ]]; then \
	  for suffix in .odb .spef _func.result _shift.result _slew.txt _slew.log .round .met; do \
	    cp $(BUILD)/6_eco_pick$(1)$$suffix $(BUILD)/6_eco_pick$(2)$$suffix; done; \
	  echo "eco round $(2): not run, since $$(cat $(BUILD)/6_eco_pick$(1).round) met the margins"; \
	  exit 0; \
	fi; \
	rm -f $(BUILD)/6_eco_func$(2).odb $(BUILD)/6_eco_func$(2)_routed*; \
	cp $(BUILD)/6_eco_pick$(1).spef $(BUILD)/6_eco_func$(2).spef; \
	cp $(BUILD)/6_eco_pick$(1)_slew.txt $(BUILD)/6_eco_clock_slew_func$(2).txt; \
	$(3); \
	$(call ECO_RESULT,$(2))
endef

$(BUILD)/6_eco_pick1.odb: $(BUILD)/eco.inputs | $(BUILD)/5_route.odb
	$(call ECO_EXTRACT,5_route.odb,6_eco_shift.spef) $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(BUILD)/6_eco_shift_extract.log
	$(STAGE_ENV) ECT_ECO_MODE=critical $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/6_eco_shift_critical.log
	$(STAGE_ENV) ECT_ECO_MODE=shift $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/6_eco_shift.log
	$(call ECO_EXTRACT,6_eco_shift.odb,6_eco_func1.spef) $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(BUILD)/6_eco_func1_extract.log
	$(call ECO_EXTRACT,6_eco_shift.odb,6_eco_func1.spef) ECT_CLOCK_SLEW_OUT=$(BUILD)/6_eco_clock_slew_func1.txt \
	  ECT_CLOCK_SLEW_TARGET=56 $(OPENROAD) flow/eco_clock_slew.tcl 2>&1 | tee $(BUILD)/6_eco_clock_slew_func1.log
	$(call ECO_ROUND,1)
	$(call ECO_RESULT,1)

$(BUILD)/6_eco_pick2.odb: $(BUILD)/eco.inputs $(BUILD)/6_eco_pick1.odb
	$(call eco_take_pick,1,2,$(call ECO_ROUND,2))

$(BUILD)/6_eco_pick3.odb: $(BUILD)/eco.inputs $(BUILD)/6_eco_pick2.odb
	$(call eco_take_pick,2,3,$(call ECO_ROUND,3))

# The last step swaps cells on the setup paths that are left to a lower
# threshold voltage of the same cell (flow/eco_vt.tcl), which changes no
# wire: one session finds the swaps on the third round's extraction, one
# applies them and checks func hold, and one checks shift and writes the
# final database. Each round's route moves the paths by more than the rest
# of its margin (run eco-09 left -3.9 ps on 2 endpoints), and this step
# moves none.
#
# Then the latest clock sinks (flow/eco_insertion.tcl): one session lists
# the entry gate copies whose registers clock later than the target at the
# slow corner and whose paths keep their margin without the last trim ahead
# of the gate, one checks shift hold, takes those trims off and routes the
# changed nets, and after their extraction one session checks func and the
# latest sink against the insertion limit, and one checks shift and writes
# the final database. The target keeps 10 ps below
# the insertion limit of 350 ps, against run clean-03's 350.1 ps. The step
# has its own input list, so that a change to it reruns the threshold step
# and this step, whose input the threshold step writes, and not the rounds.
INSERTION_INPUTS := flow/eco_insertion.tcl flow/eco_route.tcl flow/corners.tcl flow/eco_extract.tcl flow/picture.tcl flow/picture.py \
	constraints/func.sdc constraints/shift.sdc
INSERTION_TARGET := 340
INSERTION_LIMIT := 350
INSERTION_MARGIN := 5
INSERTION_ENV = $(STAGE_ENV) ECT_INSERTION_TARGET=$(INSERTION_TARGET) ECT_INSERTION_LIMIT=$(INSERTION_LIMIT) \
	ECT_INSERTION_MARGIN=$(INSERTION_MARGIN)

$(BUILD)/insertion.inputs: $(BUILD)/eco.inputs FORCE
	+@$(call write_inputs,$(INSERTION_INPUTS),'threads=$(THREADS)' 'target=$(INSERTION_TARGET)' 'limit=$(INSERTION_LIMIT)' 'margin=$(INSERTION_MARGIN)',$(BUILD)/6_final.odb)

VT_ENV = $(STAGE_ENV) ECT_VT_INPUT=6_eco_pick3.odb ECT_VT_SPEF=6_eco_vt.spef
$(BUILD)/6_final.odb: $(BUILD)/eco.inputs $(BUILD)/insertion.inputs $(BUILD)/6_eco_pick3.odb
	@[[ $$(cat $(BUILD)/6_eco_pick3.met) == met ]] || \
	  echo "eco: the rounds end with their margins open, on $$(cat $(BUILD)/6_eco_pick3.round); the threshold step goes on"
	cp $(BUILD)/6_eco_pick3.spef $(BUILD)/6_eco_vt.spef
	$(VT_ENV) ECT_VT_MODE=find $(OPENROAD) flow/eco_vt.tcl 2>&1 | tee $(BUILD)/6_eco_vt_find.log
	$(VT_ENV) ECT_VT_MODE=func $(OPENROAD) flow/eco_vt.tcl 2>&1 | tee $(BUILD)/6_eco_vt_func.log
	$(VT_ENV) ECT_VT_MODE=shift $(OPENROAD) flow/eco_vt.tcl 2>&1 | tee $(BUILD)/6_eco_vt_shift.log
	$(INSERTION_ENV) ECT_INSERTION_MODE=find $(OPENROAD) flow/eco_insertion.tcl 2>&1 | tee $(BUILD)/6_eco_insertion_find.log
	$(INSERTION_ENV) ECT_INSERTION_MODE=edit $(OPENROAD) flow/eco_insertion.tcl 2>&1 | tee $(BUILD)/6_eco_insertion_edit.log
	$(call ECO_EXTRACT,6_eco_insertion.odb,6_eco_insertion.spef) $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(BUILD)/6_eco_insertion_extract.log
	$(INSERTION_ENV) ECT_INSERTION_MODE=func $(OPENROAD) flow/eco_insertion.tcl 2>&1 | tee $(BUILD)/6_eco_insertion_func.log
	$(INSERTION_ENV) ECT_INSERTION_MODE=shift $(OPENROAD) flow/eco_insertion.tcl 2>&1 | tee $(BUILD)/6_eco_insertion_shift.log

$(BUILD)/views.inputs: $(BUILD)/insertion.inputs FORCE
	+@$(call write_inputs,$(VIEW_INPUTS),'threads=$(THREADS)',$(BUILD)/6_final.gds)

# Each corner's timing views come from a session of their own, and the two
# sessions run side by side: one after the other they took 16 minutes in
# run clean-05. Each takes half the threads.
HALF_THREADS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))
$(BUILD)/6_final.gds: $(BUILD)/views.inputs | $(BUILD)/6_final.odb
	$(STAGE_ENV) $(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/6_final.log
	$(STAGE_ENV) ECT_THREADS=$(HALF_THREADS) ECT_CORNER=slow $(OPENROAD) flow/corner_views.tcl > $(BUILD)/views_slow.log 2>&1 & slow=$$!; \
	$(STAGE_ENV) ECT_THREADS=$(HALF_THREADS) ECT_CORNER=fast $(OPENROAD) flow/corner_views.tcl > $(BUILD)/views_fast.log 2>&1 & fast=$$!; \
	wait $$slow; slow_status=$$?; wait $$fast; fast_status=$$?; cat $(BUILD)/views_slow.log $(BUILD)/views_fast.log; \
	(( slow_status == 0 && fast_status == 0 ))
	python3 scripts/check_views.py --views $(BUILD)/views

# Layout picture of the routed block, outside every stage's input list
.PHONY: layout-picture
layout-picture: $(BUILD)/6_final_picture.png

$(BUILD)/6_final_picture.png: $(BUILD)/6_final.odb scripts/layout_picture.tcl scripts/layout_picture.py
	ECT_DB=$< ECT_PICTURE=$@ $(OPENROAD) scripts/layout_picture.tcl 2>&1 | tee $(BUILD)/6_final_picture.log

# Own checks of what sign-off does not measure. Every check runs, and the
# target fails at the end if any of them failed.
OWN_CHECKS := \
	"ECT_DB=$(BUILD)/6_final.odb ECT_THREADS=$(THREADS) $(OPENROAD) scripts/clock_report.tcl" \
	"ECT_DB=$(BUILD)/3_place.odb ECT_SETTINGS=flow/config.mk ECT_CHAINS=$(BUILD)/scan_chains.txt $(OPENROAD) scripts/check_floorplan.tcl" \
	"ECT_DB=$(BUILD)/6_final.odb $(OPENROAD) scripts/utilization.tcl" \
	"python3 scripts/scan_shift.py --build $(BUILD) --database $(BUILD)/6_final.odb" \
	"python3 scripts/read_latency.py --database $(BUILD)/6_final.odb" \
	"scripts/reset_xcheck.sh"

run_own_checks = failed=0; for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  bash -c "$$check" || { echo "own-checks: FAIL $$check"; failed=1; }; \
	done; exit $$failed

own-checks: $(BUILD)/6_final.gds
	@$(run_own_checks)

# Sign-off: every stage, then the whole run and the project's own checks side
# by side, since one after the other the checks added 16 minutes to run
# clean-05. The checks write their lines to own_checks.log, which is printed
# once the sign-off run ends, and make fails if either fails. A release run
# passes SIGNOFF_ARGS=--record. The own checks run in a subshell rather than
# a second make, so that make -n does not start the sign-off run on that line.
signoff: $(BUILD)/6_final.gds
	($(run_own_checks)) > $(BUILD)/own_checks.log 2>&1 & checks=$$!; \
	signoff run signoff/ect.toml $(SIGNOFF_ARGS) 2>&1 | tee $(BUILD)/signoff.log || status=1; \
	wait $$checks || checks_status=1; cat $(BUILD)/own_checks.log; \
	if [[ -n "$${checks_status:-}" ]]; then echo "own-checks: FAIL"; fi; \
	exit $$(( $${status:-0} || $${checks_status:-0} ))
