THREADS ?= 8
BUILD ?= build
RTL_DIR ?= rtl
SIGNOFF_JOBS ?= 2

# The tools read the kit from FLOW_HOME and write temporary files to TMPDIR,
# and need nothing from HOME.
FLOW_HOME ?= /opt/orfs/flow
export THREADS BUILD FLOW_HOME
export TMPDIR := /tmp
SHELL := /bin/bash

PLATFORM := $(FLOW_HOME)/platforms/asap7
ifeq ($(wildcard $(PLATFORM)/lef),)
$(error the ASAP7 kit is not at $(PLATFORM); set FLOW_HOME)
endif
PARTITION := fsync_subcarrier
TOP := fsync
RTL := $(RTL_DIR)/fsync_pkg.sv $(sort $(filter-out $(RTL_DIR)/fsync_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)))

YOSYS := yosys
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all synth floorplan pdn global_place place cts route final views ci ci_flow check_floorplan early clean FORCE

all: place views top_place

# A stage runs again when the hash of its inputs changes, never for a date
# alone. The signature file is rewritten only when that hash differs, from a
# file of the shell's own, so that makes side by side never share one.
define signature
	@mkdir -p $(dir $@)
	@{ echo "RTL=$(RTL)"; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# run-time copies of the kit's views
CORNERS := SS TT FF
VTS := RVT LVT SLVT
KIT_LIBERTY := $(foreach corner,$(CORNERS),$(foreach vt,$(VTS),\
  $(foreach group,AO OA SIMPLE,$(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(corner)_nldm_211120.lib.gz) \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
LIBRARY := $(BUILD)/platform/library.done

$(BUILD)/platform/library.sig: flow/macro_views.tcl $(KIT_LIBERTY) FORCE
	$(signature)

$(LIBRARY): $(BUILD)/platform/library.sig
	@mkdir -p $(dir $@)
	@echo "unpacking $(words $(KIT_LIBERTY)) Liberty files into $(dir $@)"
	@for file in $(filter %.lib.gz,$(KIT_LIBERTY)); do gunzip -c $$file > $(dir $@)$$(basename $$file .gz); done
	@cp $(filter %.lib,$(KIT_LIBERTY)) $(dir $@)
	for name in fakeram_256x128 fakeregfile_64x64; do tclsh flow/macro_views.tcl $(PLATFORM)/lib/NLDM/$$name.lib $(dir $@)$$name.lib; done
	touch $@

# synthesis of both levels
COMMON := flow/platform.tcl $(LIBRARY)

$(BUILD)/%/synth.sig: $(RTL) flow/synth.tcl flow/abc.script flow/%.tcl $(COMMON) FORCE
	$(signature)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.sig
	@mkdir -p $(BUILD)/$*/logs
	DESIGN=$* RTL="$(RTL)" $(YOSYS) -q -l $(BUILD)/$*/logs/synth.log -c flow/synth.tcl

synth: $(BUILD)/$(PARTITION)/synth.v $(BUILD)/$(TOP)/synth.v

# partition stages, each from the checkpoint of the one before
P := $(BUILD)/$(PARTITION)
LOAD := flow/load.tcl flow/$(PARTITION).tcl $(COMMON) constraints/$(PARTITION).func.sdc

define stage
$(P)/$(1).sig: $(2) flow/$(1).tcl $(3) $(LOAD) FORCE
	$$(signature)

$(P)/$(1).odb: $(P)/$(1).sig
	@mkdir -p $(P)/logs $(P)/reports
	DESIGN=$(PARTITION) FINAL_FROM=$(FINAL_FROM) $(OPENROAD) -log $(P)/logs/$(1).log flow/$(1).tcl
endef

$(eval $(call stage,floorplan,$(P)/synth.v,flow/scan_swap.tcl))
$(eval $(call stage,pdn,$(P)/floorplan.odb,))
$(eval $(call stage,global_place,$(P)/pdn.odb,))
$(eval $(call stage,place,$(P)/global_place.odb,flow/scan_stitch.tcl))

# The final stage starts from the repair of the last residuals on the routed
# wires, which extracts in a session of its own (flow/extract.tcl) and
# routes again only the nets it touched.
FINAL_FROM := eco

$(eval $(call stage,cts,$(P)/place.odb,flow/clock_leaves.tcl))
$(eval $(call stage,cts_repair,$(P)/cts.odb,))
$(eval $(call stage,global_route,$(P)/cts_repair.odb,))
$(eval $(call stage,route,$(P)/global_route.odb,))
$(eval $(call stage,eco,$(P)/route.odb,flow/extract.tcl flow/routed_parasitics.tcl flow/eco_nets.tcl))
$(eval $(call stage,final,$(P)/$(FINAL_FROM).odb,))

# layout stream from the routed DEF and the kit's cell layouts; the
# memories are abstracts with no layout of their own
KIT_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeregfile_64x64.lef
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY := ^fake(ram|regfile)_.*$$
PYTHON_EXE ?= python3

$(P)/gds.sig: $(P)/final.odb flow/gds.py $(KIT_LEF) $(KIT_GDS) FORCE
	$(signature)

$(P)/final.gds: $(P)/gds.sig
	GDS_LEF_FILES="$(KIT_LEF)" GDS_FILES="$(KIT_GDS)" $(PYTHON_EXE) flow/gds.py $(PARTITION) $(P)/final.def $@ > $(P)/logs/gds.log 2>&1 || { tail $(P)/logs/gds.log; false; }

floorplan: $(P)/floorplan.odb
pdn: $(P)/pdn.odb
global_place: $(P)/global_place.odb
place: $(P)/place.odb
cts: $(P)/cts_repair.odb
route: $(P)/route.odb
final: $(P)/final.odb $(P)/final.gds

# partition views for the top: an abstract, and a timing model a corner,
# each corner in a session of its own
VIEW_STAGE ?= final
export VIEW_STAGE

$(P)/views/abstract.sig: $(P)/$(VIEW_STAGE).odb flow/abstract.tcl $(LOAD) FORCE
	$(signature)

$(P)/views/$(PARTITION).lef: $(P)/views/abstract.sig
	DESIGN=$(PARTITION) $(OPENROAD) -log $(P)/logs/abstract.log flow/abstract.tcl

$(P)/views/timing_%.sig: $(P)/$(VIEW_STAGE).odb flow/views.tcl $(LOAD) FORCE
	$(signature)

$(P)/views/$(PARTITION)_%.lib: $(P)/views/timing_%.sig
	DESIGN=$(PARTITION) CORNER=$* $(OPENROAD) -log $(P)/logs/views_$*.log flow/views.tcl

# each clock's mean insertion delay, written beside the timing model
$(P)/views/$(PARTITION)_%.latency: $(P)/views/$(PARTITION)_%.lib
	@test -f $@

views: $(P)/views/$(PARTITION).lef $(foreach corner,$(CORNERS),$(P)/views/$(PARTITION)_$(corner).lib)

include flow/top.mk

# floorplan and scan targets on the placed partition
check_floorplan: $(P)/place.odb
	DESIGN=$(PARTITION) CHECKPOINT=$< $(OPENROAD) scripts/check_floorplan.tcl

# Continuous integration takes the partition through global placement, where
# every stage stops on a constraint that matches nothing or leaves a path
# untimed, and the top through synthesis. The floorplan check and the early
# sign-off runs then judge both, while the bench and its mutants run beside.
ci:
	$(MAKE) -j 3 ci_flow function_$(PARTITION) function_$(TOP)

ci_flow: $(P)/global_place.odb $(T)/synth.v
	DESIGN=$(PARTITION) CHECKPOINT=$< $(OPENROAD) scripts/check_floorplan.tcl
	$(MAKE) early

# design, bench, mutants and coverage by the sign-off command, a level each,
# beside the flow
FUNCTION_JOBS ?= 5
function_%: FORCE
	signoff run signoff/$*.toml -j $(FUNCTION_JOBS) -D build=$(BUILD) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function_$*

# constraints and taps by the sign-off command, before routing
early: $(P)/global_place.odb $(T)/synth.v
	signoff run signoff/$(PARTITION).toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) --early $(P)/global_place.odb --out $(BUILD)/signoff/early_$(PARTITION)
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) --early $(T)/synth.v --out $(BUILD)/signoff/early_$(TOP)

# Both levels, their views and the early sign-off reports. Other folders under
# the build folder are not the flow's and stay.
clean:
	rm -rf $(P) $(T) $(BUILD)/platform $(BUILD)/signoff/early_$(PARTITION) $(BUILD)/signoff/early_$(TOP)

FORCE:

# line and branch coverage of the bench, judged by the sign-off command, a level each
coverage: coverage_$(PARTITION) coverage_$(TOP)

coverage_%: FORCE
	@mkdir -p $(BUILD)/coverage
	set -o pipefail; signoff run signoff/$*.toml -j $(THREADS) -D build=$(BUILD) --only coverage --out $(BUILD)/coverage/$* | tee $(BUILD)/coverage/$*.txt

# metric latency from a partition's input port to the fused metric at the peak search
metric_latency:
	scripts/metric_latency.sh

# four-state run of the RTL: no control output unknown after reset
fourstate:
	scripts/fourstate.sh

# the bench runs with directed cases of the lock path and of pilot offset
# changes at the longest correlation length, on a copy of the RTL in which
# only the package constant differs
BENCH_LENGTH ?= 24
BENCH_LENGTH_TESTS ?= lock_rules aimed
bench_length:
	scripts/bench_length.sh $(BENCH_LENGTH) $(BENCH_LENGTH_TESTS)

.PHONY: coverage metric_latency fourstate bench_length

# Per-instance IR drop, power ratio and IR maps from the sign-off command's
# runs of the power virus and of the sustained workload on the routed databases
PARTITION_VIRUS_RUN ?= $(BUILD)/signoff/$(PARTITION)
PARTITION_SUSTAINED_RUN ?= $(BUILD)/signoff/power_sustained_$(PARTITION)
TOP_VIRUS_RUN ?= $(BUILD)/signoff/$(TOP)
TOP_SUSTAINED_RUN ?= $(BUILD)/signoff/power_sustained_$(TOP)
IR_MAPS_DIR ?= doc/images

# the second workload's table is written even when the first one's fails
ir_table:
	$(PYTHON_EXE) scripts/ir_instances.py $(TOP_VIRUS_RUN) $(PARTITION_VIRUS_RUN) --out $(BUILD)/signoff/ir_table_virus.txt; virus=$$?; \
	$(PYTHON_EXE) scripts/ir_instances.py $(TOP_SUSTAINED_RUN) $(PARTITION_SUSTAINED_RUN) --out $(BUILD)/signoff/ir_table_sustained.txt && exit $$virus

power_ratio:
	$(PYTHON_EXE) scripts/power_ratio.py $(PARTITION_VIRUS_RUN) $(PARTITION_SUSTAINED_RUN) \
	  --out $(BUILD)/signoff/power_ratio_$(PARTITION).txt; partition=$$?; \
	$(PYTHON_EXE) scripts/power_ratio.py $(TOP_VIRUS_RUN) $(TOP_SUSTAINED_RUN) --partition $(PARTITION_VIRUS_RUN) $(PARTITION_SUSTAINED_RUN) \
	  --out $(BUILD)/signoff/power_ratio_$(TOP).txt && exit $$partition

ir_maps:
	$(PYTHON_EXE) scripts/ir_maps.py --workload virus $(PARTITION_VIRUS_RUN) $(TOP_VIRUS_RUN) \
	  --workload sustained $(PARTITION_SUSTAINED_RUN) $(TOP_SUSTAINED_RUN) --out $(IR_MAPS_DIR)

# The sustained workload's power and drop on the same routed netlists, as a
# second run of the sign-off command's power and IR checks at each level.
# The top counts each partition with the power of the partition's full
# sign-off run, which is the virus; a run of two checks does not count
# there (its partitions came out at no power at all). The top's sustained
# run therefore gets the partition's sustained power as macro_mw, from a
# configuration written here around the top's own.
power_sustained_$(PARTITION): FORCE
	signoff run signoff/$(PARTITION).toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) -D workload=test=workload \
	  --only power,ir --out $(BUILD)/signoff/$@

power_sustained_$(TOP): FORCE
	@mkdir -p $(BUILD)/signoff
	$(PYTHON_EXE) -c 'import json, sys; power = json.load(open(sys.argv[1]))["figures"]["power_mw"]; \
	  print("# written by the Makefile from " + sys.argv[1] + "\ninclude = \"signoff/$(TOP).toml\"\n\n[power]\nmacro_mw.$(PARTITION) = %.3f" % power)' \
	  $(BUILD)/signoff/power_sustained_$(PARTITION)/report.json > $(BUILD)/signoff/$(TOP)_sustained.toml
	signoff run $(BUILD)/signoff/$(TOP)_sustained.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) -D workload=test=workload \
	  --only power,ir --out $(BUILD)/signoff/$@

.PHONY: ir_table power_ratio ir_maps power_sustained_$(PARTITION) power_sustained_$(TOP)

# flat timing across the hierarchy, clock latency and skew at both levels,
# and the SLVT share, on the routed databases
STA := sta -no_init -no_splash -threads $(THREADS) -exit

flat_timing: $(P)/final.odb $(T)/final.odb
	$(STA) scripts/flat_timing.tcl

# the partition first, since the top reads its insertion delay; the top's
# report runs even when the partition's fails
clock_report: $(P)/final.odb $(T)/final.odb
	DESIGN=$(PARTITION) $(OPENROAD) scripts/clock_report.tcl; partition=$$?; \
	DESIGN=$(TOP) $(OPENROAD) scripts/clock_report.tcl && exit $$partition

vt_share: $(P)/final.odb $(T)/final.odb
	$(OPENROAD) scripts/vt_share.tcl

.PHONY: flat_timing clock_report vt_share

# scan shift through every chain of the routed netlists
scan_shift: $(P)/final.odb $(T)/final.odb
	scripts/scan_shift.sh $(PARTITION); partition=$$?; \
	scripts/scan_shift.sh $(TOP) && exit $$partition

# floorplan and scan targets on the routed partition
check_floorplan_final: $(P)/final.odb
	DESIGN=$(PARTITION) CHECKPOINT=$< $(OPENROAD) scripts/check_floorplan.tcl

# Hand-off views of both levels, each as stage:source:name in the hand-off
# folder. They are copied with nothing rebuilt, so that they stay the files
# that the sign-off runs judged.
HANDOFF := $(BUILD)/handoff
MODES := func shift
comma := ,
HANDOFF_VIEWS := final:$(P)/final.gds:$(PARTITION)/$(PARTITION).gds \
  final:$(P)/final.v:$(PARTITION)/$(PARTITION).v \
  views:$(VIEWS)/$(PARTITION).lef:$(PARTITION)/$(PARTITION).lef \
  $(foreach corner,$(CORNERS),views:$(VIEWS)/$(PARTITION)_$(corner).lib:$(PARTITION)/$(PARTITION)_$(corner).lib) \
  top_final:$(T)/final.gds:$(TOP)/$(TOP).gds \
  top_final:$(T)/final.v:$(TOP)/$(TOP).v

# parasitics a corner from the sign-off runs, and constraints by mode as
# each routed level resolves them (flow/handoff_sdc.tcl)
HANDOFF_VIEWS += $(foreach corner,$(CORNERS),signoff_$(PARTITION):$(PARTITION_VIRUS_RUN)/parasitics/$(corner).spef:$(PARTITION)/$(PARTITION)_$(corner).spef \
  signoff_$(TOP):$(TOP_VIRUS_RUN)/parasitics/$(corner).spef:$(TOP)/$(TOP)_$(corner).spef)
HANDOFF_SDC := $(foreach level,$(PARTITION) $(TOP),$(foreach mode,$(MODES),handoff_sdc:constraints/$(level).$(mode).sdc:$(level)/$(level).$(mode).sdc))

# IR maps of both workloads
IR_MAPS := $(foreach level,partition top block,$(foreach rail,vdd vss,ir_$(level)_$(rail)))
HANDOFF_MAPS := $(foreach map,$(IR_MAPS),ir_maps:$(PARTITION_VIRUS_RUN)$(comma)$(TOP_VIRUS_RUN):ir_maps/$(map)_virus.png \
  ir_maps:$(PARTITION_SUSTAINED_RUN)$(comma)$(TOP_SUSTAINED_RUN):ir_maps/$(map)_sustained.png)

handoff: FORCE
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/$(PARTITION) $(HANDOFF)/$(TOP)
	status=0; for view in $(HANDOFF_VIEWS); do \
	  IFS=: read -r stage source name <<< "$$view"; \
	  cp $$source $(HANDOFF)/$$name || status=1; \
	done; \
	for level in $(PARTITION) $(TOP); do for mode in $(MODES); do \
	  DESIGN=$$level MODE=$$mode HANDOFF_SDC=$(HANDOFF)/$$level/$$level.$$mode.sdc \
	    $(OPENROAD) -log $(BUILD)/$$level/logs/handoff_sdc_$$mode.log flow/handoff_sdc.tcl > /dev/null || status=1; \
	done; done; exit $$status
	$(MAKE) --no-print-directory ir_maps IR_MAPS_DIR=$(HANDOFF)/ir_maps
	$(PYTHON_EXE) scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF_VIEWS) $(HANDOFF_SDC) $(HANDOFF_MAPS)

# Both levels to GDS with the partition's final views, the sign-off command
# in full at each level, then the project's own checks. The partition's
# checks run beside the top's build, and the top's own checks one after
# another beside the top's sign-off: all of them at once, beside a detailed
# route, needed more than 48 GB. The IR table, the power ratio and the
# hand-off come last, because they read the top's sign-off run. Every item
# runs even when one before it fails, and the summary lists each outcome.
PARTITION_ITEMS := signoff_$(PARTITION) power_sustained_$(PARTITION) check_floorplan_final metric_latency fourstate bench_length
TOP_CHECKS := vt_share clock_report flat_timing scan_shift power_sustained_$(TOP)
LAST_ITEMS := ir_table power_ratio handoff
PARTITION_SIGNOFF_JOBS ?= 5
TOP_SIGNOFF_JOBS ?= 8

# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run
SIGNOFF_ARGS ?=
signoff_%: FORCE
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$*

# One item of the summary, its output in its own log. A sign-off item
# passes only on SIGNOFF PASS, since the command ends without error on an
# OPEN verdict whose misses are all listed as pending.
item_%: FORCE
	@start=$$(date +%s); \
	if $(MAKE) $* POWER_CHECKPOINT=final > $(BUILD)/signoff/$*.log 2>&1; then result=pass; else result=FAIL; fi; \
	verdict=$$(grep -m1 -o '^SIGNOFF [A-Z]*' $(BUILD)/signoff/$*.log); \
	case $* in signoff_*) if [ "$$verdict" != "SIGNOFF PASS" ]; then result=FAIL; fi;; esac; \
	echo "$$result $* ($$(( $$(date +%s) - start )) s)$${verdict:+, $$verdict}" | tee -a $(BUILD)/signoff/summary.txt

top_checks: FORCE
	@for item in $(TOP_CHECKS); do $(MAKE) --no-print-directory item_$$item; done

signoff: FORCE
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/summary.txt
	@date +%s > $(BUILD)/signoff/start
	$(MAKE) $(P)/final.gds views
	$(MAKE) -j 4 $(T)/final.gds $(addprefix item_,$(PARTITION_ITEMS)) SIGNOFF_JOBS=$(PARTITION_SIGNOFF_JOBS)
	$(MAKE) -j 2 item_signoff_$(TOP) top_checks SIGNOFF_JOBS=$(TOP_SIGNOFF_JOBS)
	@for item in $(LAST_ITEMS); do $(MAKE) --no-print-directory item_$$item; done
	@echo "wall time $$(( $$(date +%s) - $$(cat $(BUILD)/signoff/start) )) s" | tee -a $(BUILD)/signoff/summary.txt
	@! grep -q '^FAIL' $(BUILD)/signoff/summary.txt

.PHONY: scan_shift check_floorplan_final handoff signoff top_checks
