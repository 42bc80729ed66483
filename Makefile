include tools/tools.mk
.DEFAULT_GOAL := all

BUILD  := build
LEVELS := dsync_cg dsync_top
STAGES := floorplan pdn scan gplace stitch place

export PLATFORM_DIR

.PHONY: all ci floorplan-check-bad ci-flow ci-equiv cg-early top-early floorplan-check top-floorplan-check pictures handoff FORCE
all: cg-place top-place

# HASH STAMPS
# A stage runs again when the content of one of its inputs changes, not its date. Each stamp is
# rewritten only when the hash over its inputs differs from the one it holds.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON = flow/common.tcl flow/checks.tcl $(LAYOUT_COMMANDS)

# The flow's constraints of a level: its own file and the common part that it reads
flow_sdc = constraints/$(1)/flow.sdc constraints/$(1)/common.sdc

# The RTL of a level is the list in its design file.
rtl_files = $(shell test -f designs/$(1).json && python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# LEVEL RULES
# $(1) level, $(2) short name for targets, $(3) blocks that the level holds as black boxes,
# $(4) views that its stages read besides the cells
define level_rules
$(BUILD)/$(1)/files.f: designs/$(1).json FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $$(call rtl_files,$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/stamps/synth: $(BUILD)/$(1)/files.f $$(call rtl_files,$(1)) tools/synth.tcl tools/tools.mk \
                           $$(call flow_sdc,$(1)) $(4) FORCE
	$$(stamp)
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/synth
	@mkdir -p $(BUILD)/$(1)/logs
	rm -rf $(BUILD)/$(1)/stages
	SYNTH_MACROS="$(filter %.lib,$(4))" $$(call SYNTH_RUN,$(BUILD)/$(1)) $(1) $(BUILD)/$(1)/files.f \
	    constraints/$(1)/flow.sdc $(BUILD)/$(1) $(THREADS) $(3) > $(BUILD)/$(1)/logs/1_synth.log 2>&1 \
	    || (tail -20 $(BUILD)/$(1)/logs/1_synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(BUILD)/$(1)/logs/1_synth.log

$(2)-synth: $(BUILD)/$(1)/1_synth.v
endef

# $(1) level, $(2) stage number and name, $(3) script, $(4) input, $(5) views besides the cells
define stage_rules
$(BUILD)/$(1)/stamps/$(2): $(3) $(wildcard flow/$(notdir $(3))) $(4) $(FLOW_COMMON) flow/settings/$(1).tcl $$(call flow_sdc,$(1)) $(5) FORCE
	$$(stamp)
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/stamps/$(2)
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $$(call LAYOUT_RUN,$(BUILD)/$(1)/logs/$(2).log) $(3) > /dev/null \
	    || (tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1)
endef

CG_VIEWS  :=
TOP_VIEWS := $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
             $(BUILD)/dsync_cg/dsync_cg.lef $(BUILD)/dsync_cg/dsync_cg_ss.lib

$(eval $(call level_rules,dsync_cg,cg,,$(CG_VIEWS)))
$(eval $(call level_rules,dsync_top,top,dsync_cg,$(TOP_VIEWS)))

views_of = $(if $(filter dsync_top,$(1)),$(TOP_VIEWS),$(CG_VIEWS))

# Stage, its script and its input
STAGE_LIST := 2_floorplan:floorplan.tcl:1_synth.v 3_pdn:pdn.tcl:2_floorplan.odb \
              4_scan:scan_swap.tcl:3_pdn.odb 5_gplace:global_place.tcl:4_scan.odb \
              6_stitch:scan_stitch.tcl:5_gplace.odb 7_place:detail_place.tcl:6_stitch.odb
script_of = $(if $(wildcard flow/$(1)/$(2)),flow/$(1)/$(2),flow/$(2))

$(foreach level,$(LEVELS),$(foreach entry,$(STAGE_LIST),$(eval $(call stage_rules,$(level),$(word 1,$(subst :, ,$(entry))),$(call script_of,$(level),$(word 2,$(subst :, ,$(entry)))),$(BUILD)/$(level)/$(word 3,$(subst :, ,$(entry))),$(call views_of,$(level))))))

# STAGE TARGETS
cg-floorplan:  $(BUILD)/dsync_cg/2_floorplan.odb
cg-pdn:        $(BUILD)/dsync_cg/3_pdn.odb
cg-scan:       $(BUILD)/dsync_cg/4_scan.odb
cg-gplace:     $(BUILD)/dsync_cg/5_gplace.odb
cg-stitch:     $(BUILD)/dsync_cg/6_stitch.odb
cg-place:      $(BUILD)/dsync_cg/7_place.odb
top-floorplan: $(BUILD)/dsync_top/2_floorplan.odb
top-pdn:       $(BUILD)/dsync_top/3_pdn.odb
top-scan:      $(BUILD)/dsync_top/4_scan.odb
top-gplace:    $(BUILD)/dsync_top/5_gplace.odb
top-stitch:    $(BUILD)/dsync_top/6_stitch.odb
top-place:     $(BUILD)/dsync_top/7_place.odb

# BACK END
# Clock tree, routing, the ECO on the extracted routes and the final database of each level, each
# stage from the one before. They also repair and report the shift mode, and the top reads the
# partition's fast and typical views.
BACK_STAGE_LIST := 8_cts:cts.tcl:7_place.odb 9_route:route.tcl:8_cts.odb 9_eco:eco.tcl:9_route.odb \
                   10_final:finish.tcl:9_eco.odb
back_inputs_of   = flow/back_end.tcl constraints/$(1)/shift.sdc $(call views_of,$(1)) \
                   $(if $(filter dsync_top,$(1)),$(BUILD)/dsync_cg/dsync_cg_ff.lib $(BUILD)/dsync_cg/dsync_cg_tt.lib)

$(foreach level,$(LEVELS),$(foreach entry,$(BACK_STAGE_LIST),$(eval $(call stage_rules,$(level),$(word 1,$(subst :, ,$(entry))),flow/$(word 2,$(subst :, ,$(entry))),$(BUILD)/$(level)/$(word 3,$(subst :, ,$(entry))),$(call back_inputs_of,$(level))))))
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/10_final.v $(BUILD)/$(level)/10_final.spef: $(BUILD)/$(level)/10_final.odb ;))

# GDS
# The routed DEF with the platform's cell layouts and, at the top, the partition's own GDS. The
# flow buffer macros have no layout and stay empty. The DEF is also final.def, which sign-off reads.
GDS_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(1) level, $(2) LEF and GDS of its blocks
define gds_rules
$(BUILD)/$(1)/stamps/gds: scripts/merge_gds.py $(BUILD)/$(1)/10_final.odb $(2) FORCE
	$$(stamp)
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/stamps/gds
	ln -sf 10_final.def $(BUILD)/$(1)/final.def
	python3 scripts/merge_gds.py --def $(BUILD)/$(1)/10_final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(GDS_LEFS) $(filter %.lef,$(2)) --gds $(GDS_CELLS) $(filter %.gds,$(2)) \
	    --allow-empty 'fakeram7_.*' --drawn-pins --out $$@ > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	    || (tail -5 $(BUILD)/$(1)/logs/gds.log; exit 1)
endef
$(eval $(call gds_rules,dsync_cg,))
$(eval $(call gds_rules,dsync_top,$(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(BUILD)/dsync_cg/dsync_cg.lef $(BUILD)/dsync_cg/final.gds))

# VIEWS
# A level's abstract, and its timing at each corner with the tree's latency, written from the
# extracted final database one corner a session. The top is built against the partition's.
define view_rules
$(BUILD)/$(1)/stamps/views: flow/views.tcl $(BUILD)/$(1)/10_final.odb $(BUILD)/$(1)/10_final.spef $(FLOW_COMMON) \
                            flow/settings/$(1).tcl constraints/$(1)/func.sdc constraints/$(1)/common.sdc FORCE
	$$(stamp)
$(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_ss.lib &: $(BUILD)/$(1)/stamps/views
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) VIEW_CORNER=ss \
	    $$(call LAYOUT_RUN,$(BUILD)/$(1)/logs/views_ss.log) flow/views.tcl > /dev/null \
	    || (tail -20 $(BUILD)/$(1)/logs/views_ss.log; exit 1)
$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/stamps/views
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) VIEW_CORNER=$$* \
	    $$(call LAYOUT_RUN,$(BUILD)/$(1)/logs/views_$$*.log) flow/views.tcl > /dev/null \
	    || (tail -20 $(BUILD)/$(1)/logs/views_$$*.log; exit 1)
endef
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# BACK END TARGETS
cg-cts:     $(BUILD)/dsync_cg/8_cts.odb
cg-route:   $(BUILD)/dsync_cg/9_route.odb
cg-eco:     $(BUILD)/dsync_cg/9_eco.odb
cg-final:   $(BUILD)/dsync_cg/final.gds
cg-views:   $(BUILD)/dsync_cg/dsync_cg.lef $(BUILD)/dsync_cg/dsync_cg_ss.lib $(BUILD)/dsync_cg/dsync_cg_tt.lib \
            $(BUILD)/dsync_cg/dsync_cg_ff.lib
top-cts:    $(BUILD)/dsync_top/8_cts.odb
top-route:  $(BUILD)/dsync_top/9_route.odb
top-eco:    $(BUILD)/dsync_top/9_eco.odb
top-final:  $(BUILD)/dsync_top/final.gds
top-views:  $(BUILD)/dsync_top/dsync_top.lef $(BUILD)/dsync_top/dsync_top_ss.lib $(BUILD)/dsync_top/dsync_top_tt.lib \
            $(BUILD)/dsync_top/dsync_top_ff.lib

# HAND-OFF
# GDS, abstract, Liberty at each corner, netlist, parasitics and the constraints of each sign-off
# mode of both levels, under the level's name. The kit's extraction rules hold one corner, so one
# SPEF serves SS, TT and FF. The constraints are those of sign-off, read on the extracted final
# layout and written out with every port budget's reference pin resolved, one mode a session.
HANDOFF       := $(BUILD)/handoff
HANDOFF_MODES := func shift

define handoff_sdc_rules
$(BUILD)/$(1)/$(1)_$(2).sdc: flow/handoff_sdc.tcl $(BUILD)/$(1)/10_final.odb $(BUILD)/$(1)/10_final.spef $(FLOW_COMMON) \
                             flow/settings/$(1).tcl constraints/$(1)/$(2).sdc constraints/$(1)/common.sdc
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) HANDOFF_MODE=$(2) \
	    $$(call LAYOUT_RUN,$(BUILD)/$(1)/logs/handoff_$(2).log) flow/handoff_sdc.tcl > /dev/null \
	    || (tail -20 $(BUILD)/$(1)/logs/handoff_$(2).log; exit 1)
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,$(level),$(mode)))))
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(1)/$(1)_$(mode).sdc)

handoff: cg-final cg-views top-final top-views $(call handoff_sdcs,dsync_cg) $(call handoff_sdcs,dsync_top)
	@for level in $(LEVELS); do \
	    rm -rf $(HANDOFF)/$$level && mkdir -p $(HANDOFF)/$$level && \
	    cp $(BUILD)/$$level/final.gds $(HANDOFF)/$$level/$$level.gds && \
	    cp $(BUILD)/$$level/$$level.lef $(BUILD)/$$level/$${level}_ss.lib $(BUILD)/$$level/$${level}_tt.lib \
	        $(BUILD)/$$level/$${level}_ff.lib $(HANDOFF)/$$level/ && \
	    cp $(BUILD)/$$level/10_final.v $(HANDOFF)/$$level/$$level.v && \
	    cp $(BUILD)/$$level/10_final.spef $(HANDOFF)/$$level/$$level.spef && \
	    for mode in $(HANDOFF_MODES); do cp $(BUILD)/$$level/$${level}_$$mode.sdc $(HANDOFF)/$$level/ || exit 1; done \
	    || exit 1; \
	done
	@ls -l $(HANDOFF)/*

# SIGN-OFF
# Both levels to GDS and their views, the whole sign-off command on each level, then the project's
# own checks on the final layouts, the scan shift and reset checks on the final netlists. Every
# step runs, and the target fails if one did. The top's run needs about 20 GB.
.PHONY: signoff
SIGNOFF_THREADS ?= 6

signoff: handoff
	@status=0; \
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory -k flat-timing check-targets scan-sim xcheck \
	    CG_NETLIST=$(BUILD)/dsync_cg/10_final.v TOP_NETLIST=$(BUILD)/dsync_top/10_final.v || status=1; \
	exit $$status

# CI
# Synthesis through placement of the partition. Each stage stops on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or a supply pin without a net. The equivalence
# check then proves the stitched netlist against the RTL.
ci-flow: cg-place floorplan-check

ci-equiv: $(BUILD)/dsync_cg/6_stitch.odb
	tools/equiv.sh dsync_cg $(BUILD)/dsync_cg 6_stitch.v $(THREADS)

# The floorplan and scan targets of the placed partition, and of the top once it is placed. Both read
# the legalized placement: the stitch puts a lockup latch where its flip-flop stands, and beside a
# flip-flop at the core's edge the wider latch reaches past the edge until legalization.
floorplan-check: $(BUILD)/dsync_cg/7_place.odb
	python3 scripts/check_floorplan.py dsync_cg $(BUILD)/dsync_cg/7_place.def

top-floorplan-check: $(BUILD)/dsync_top/7_place.odb
	python3 scripts/check_floorplan.py dsync_top $(BUILD)/dsync_top/7_place.def

# PICTURES
# The placed layout of each level, small enough to keep in runs/
runs/dsync_cg_place.png: $(BUILD)/dsync_cg/7_place.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/dsync_cg/7_place.def PICTURE_LEFS= PICTURE_WIDTH=1080 PICTURE_DENSITY=0 PICTURE_PNG=$@ \
	    QT_QPA_PLATFORM=offscreen $(PICTURE) -gui flow/picture.tcl > $(BUILD)/dsync_cg/logs/picture.log 2>&1
	convert $@ -resize 360x -colors 16 $@
runs/dsync_top_place.png: $(BUILD)/dsync_top/7_place.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/dsync_top/7_place.def PICTURE_LEFS="$(filter %.lef,$(TOP_VIEWS))" PICTURE_WIDTH=700 \
	    PICTURE_DENSITY=1 PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(PICTURE) -gui flow/picture.tcl \
	    > $(BUILD)/dsync_top/logs/picture.log 2>&1
	convert $@ -colors 32 $@
runs/dsync_top_route.png: $(BUILD)/dsync_top/10_final.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/dsync_top/10_final.def PICTURE_LEFS="$(filter %.lef,$(TOP_VIEWS))" PICTURE_WIDTH=700 \
	    PICTURE_DENSITY=0 PICTURE_CLOCKS=1 PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(PICTURE) -gui flow/picture.tcl \
	    > $(BUILD)/dsync_top/logs/picture_route.log 2>&1
	convert $@ -resize 420x420 -colors 32 $@
pictures: runs/dsync_cg_place.png runs/dsync_top_place.png runs/dsync_top_route.png

# The floorplan check must fail on a copy of the placed partition with buf_phase on the wrong edge
floorplan-check-bad: $(BUILD)/dsync_cg/7_place.odb
	@mkdir -p $(BUILD)/ci
	python3 tests/faults/floorplan_fault.py buf_phase $(BUILD)/dsync_cg/7_place.def $(BUILD)/ci/buf_phase_north.def
	@if python3 scripts/check_floorplan.py dsync_cg $(BUILD)/ci/buf_phase_north.def; then \
	    echo "the floorplan check passed a pin on the wrong edge"; exit 1; fi

# Every check of a landing, in the order of scripts/ci.sh
ci: tools-check
	scripts/ci.sh

cg-early: $(BUILD)/dsync_cg/7_place.odb
	signoff run signoff/dsync_cg.toml -j $(THREADS) --early $(BUILD)/dsync_cg/7_place.def --out $(BUILD)/signoff/dsync_cg.early

top-early: $(BUILD)/dsync_top/7_place.odb cg-views
	signoff run signoff/dsync_top.toml -j $(THREADS) --early $(BUILD)/dsync_top/7_place.def --out $(BUILD)/signoff/dsync_top.early

# CI checks the top's constraints on its synthesized netlist, in a build folder of its own where the
# partition is a black box with the ports of its RTL. This needs no partition back end. Paths into
# and out of the partitions are then left to the whole sign-off run.
.PHONY: ci-top-early
CI_TOP_BUILD := $(BUILD)/ci_top

ci-top-early:
	$(MAKE) --no-print-directory BUILD=$(CI_TOP_BUILD) TOP_VIEWS="$(filter $(PLATFORM_DIR)/%,$(TOP_VIEWS))" top-synth
	signoff run signoff/dsync_top.toml -j $(THREADS) -D build=$(CI_TOP_BUILD) --early $(CI_TOP_BUILD)/dsync_top/1_synth.v \
	    --out $(BUILD)/signoff/dsync_top.early

# RESET AND SCAN CHECKS
# The reset check runs the RTL and the placed netlist of each level in four states. The scan check
# shifts a pattern through every chain of the stitched netlists. Netlists run with the kit's cell
# models. A copy of the RTL or of a netlist can be checked instead through the variables below.
.PHONY: xcheck xcheck-cg xcheck-top xcheck-cg-rtl xcheck-cg-netlist xcheck-top-rtl xcheck-top-netlist \
        scan-sim scan-sim-cg scan-sim-top

CHECK_DIR    := $(BUILD)/checks/sim
CG_DESIGN    ?= designs/dsync_cg.json
TOP_DESIGN   ?= designs/dsync_top.json
CG_NETLIST   ?= $(BUILD)/dsync_cg/7_place.v
TOP_NETLIST  ?= $(BUILD)/dsync_top/7_place.v
XCHECK_SEEDS ?= 1 2

$(BUILD)/dsync_cg/7_place.v: $(BUILD)/dsync_cg/7_place.odb ;
$(BUILD)/dsync_top/7_place.v: $(BUILD)/dsync_top/7_place.odb ;

# $(1) run folder, $(2) bench, $(3) seeds, $(4) options, $(5) line that the bench prints on success
define bench_run
for seed in $(3); do \
    $(call SIM_BENCH,$(1)/files.f,$(2),$$seed) $(4) > $(1)/seed$$seed.log 2>&1; status=$$?; \
    grep -h -e '^xcheck' -e '^SCAN' -e '^apb_counters' -e 'ERROR' -e 'error' -e 'wrong$$' $(1)/seed$$seed.log \
        | grep -v ' 0 wrong$$' | head -20 | sed "s|^|$(notdir $(1)), seed $$seed: |"; \
    if [ $$status -ne 0 ] || ! grep -q '^$(5)' $(1)/seed$$seed.log; then \
        echo "$(2) failed with seed $$seed, see $(1)/seed$$seed.log"; exit 1; \
    fi; \
done
endef

xcheck: xcheck-cg xcheck-top
xcheck-cg: xcheck-cg-rtl xcheck-cg-netlist
xcheck-top: xcheck-top-rtl xcheck-top-netlist

xcheck-cg-rtl: FORCE
	@python3 scripts/sim_files.py --out $(CHECK_DIR)/xcheck/cg_rtl/files.f \
	    --bench tests/xcheck/xcheck_cg_tb.sv --design $(CG_DESIGN)
	@$(call bench_run,$(CHECK_DIR)/xcheck/cg_rtl,xcheck_cg_tb,$(XCHECK_SEEDS),,XCHECK PASS)

xcheck-cg-netlist: $(CG_NETLIST) FORCE
	@python3 scripts/sim_files.py --out $(CHECK_DIR)/xcheck/cg_netlist/files.f \
	    --bench tests/xcheck/xcheck_cg_tb.sv --netlist $(CG_NETLIST)
	@$(call bench_run,$(CHECK_DIR)/xcheck/cg_netlist,xcheck_cg_tb,$(XCHECK_SEEDS),$(SIM_GATES),XCHECK PASS)

xcheck-top-rtl: FORCE
	@python3 scripts/sim_files.py --out $(CHECK_DIR)/xcheck/top_rtl/files.f \
	    --bench tests/xcheck/xcheck_top_tb.sv --design $(TOP_DESIGN)
	@$(call bench_run,$(CHECK_DIR)/xcheck/top_rtl,xcheck_top_tb,$(XCHECK_SEEDS),,XCHECK PASS)

xcheck-top-netlist: $(TOP_NETLIST) $(CG_NETLIST) FORCE
	@python3 scripts/sim_files.py --out $(CHECK_DIR)/xcheck/top_netlist/files.f \
	    --bench tests/xcheck/xcheck_top_tb.sv --netlist $(TOP_NETLIST) $(CG_NETLIST)
	@$(call bench_run,$(CHECK_DIR)/xcheck/top_netlist,xcheck_top_tb,$(XCHECK_SEEDS),$(SIM_GATES),XCHECK PASS)

scan-sim: scan-sim-cg scan-sim-top

scan-sim-cg: $(CG_NETLIST) FORCE
	@mkdir -p $(CHECK_DIR)/scan/cg
	@python3 scripts/scan_chains.py --top dsync_cg --out $(CHECK_DIR)/scan/cg/chains.txt $(CG_NETLIST) \
	    > $(CHECK_DIR)/scan/cg/chains.log || (cat $(CHECK_DIR)/scan/cg/chains.log; exit 1)
	@tail -n 1 $(CHECK_DIR)/scan/cg/chains.log
	@python3 scripts/sim_files.py --out $(CHECK_DIR)/scan/cg/files.f \
	    --bench tests/scan/scan_shift.sv tests/scan/scan_cg_tb.sv --netlist $(CG_NETLIST)
	@$(call bench_run,$(CHECK_DIR)/scan/cg,scan_cg_tb,1,$(SIM_GATES) +chains=$(CHECK_DIR)/scan/cg/chains.txt,SCAN PASS)

scan-sim-top: $(TOP_NETLIST) $(CG_NETLIST) FORCE
	@mkdir -p $(CHECK_DIR)/scan/top
	@python3 scripts/scan_chains.py --top dsync_top --out $(CHECK_DIR)/scan/top/chains.txt \
	    $(TOP_NETLIST) $(CG_NETLIST) > $(CHECK_DIR)/scan/top/chains.log || (cat $(CHECK_DIR)/scan/top/chains.log; exit 1)
	@tail -n 1 $(CHECK_DIR)/scan/top/chains.log
	@python3 scripts/sim_files.py --out $(CHECK_DIR)/scan/top/files.f \
	    --bench tests/scan/scan_shift.sv tests/scan/scan_top_tb.sv --netlist $(TOP_NETLIST) $(CG_NETLIST)
	@$(call bench_run,$(CHECK_DIR)/scan/top,scan_top_tb,1,$(SIM_GATES) +chains=$(CHECK_DIR)/scan/top/chains.txt,SCAN PASS)

# REGISTER PORT COUNTERS
# A unit bench of the register port races reads of DROP_FIFO against the event that wraps its low
# half, in every cycle around the read's table state, then runs random events and reads. APB_REGS
# names another copy of the port's RTL.
.PHONY: apb-counters

APB_REGS          ?= rtl/top/apb_regs.sv
APB_COUNTER_SEEDS ?= 1 2

apb-counters: FORCE
	@python3 scripts/sim_files.py --out $(CHECK_DIR)/apb_counters/files.f --bench tests/apb_counters/apb_counters_tb.sv \
	    --rtl rtl/lib/cdc_sync.sv rtl/lib/clk_gate.sv $(APB_REGS)
	@$(call bench_run,$(CHECK_DIR)/apb_counters,apb_counters_tb,$(APB_COUNTER_SEEDS),,APB COUNTERS PASS)

# OWN SIGN-OFF CHECKS
# Each level is checked on the latest layout that the flow has written, or on the stage that
# CHECK_STAGE names. The netlist and parasitics of each layout are written once, with a note of
# their source, and serve every check below.
.PHONY: flat-timing check-targets check-clocks check-clock-slew check-outline check-hold-buffers check-slvt \
        check-idle-power check-idle-power-cg check-idle-power-top

CHECKS        := $(BUILD)/checks
CHECK_STAGE   ?=
LAYOUT_STAGES := final 10_final 9_eco 9_route 8_cts 7_place
check_stage    = $(or $(CHECK_STAGE),$(firstword $(foreach stage,$(LAYOUT_STAGES),$(if $(wildcard $(BUILD)/$(1)/$(stage).def),$(stage))) 7_place))
parasitics   = $(CHECKS)/parasitics/$(1)/$(call check_stage,$(1))

$(CHECKS)/parasitics/%.spef: $(BUILD)/%.def scripts/layout_parasitics.tcl flow/common.tcl
	@mkdir -p $(@D)
	LEVEL=$(patsubst %/,%,$(dir $*)) BUILD_DIR=$(BUILD)/$(dir $*) LAYOUT_DEF=$< PARASITICS_PREFIX=$(basename $@) \
	    $(call LAYOUT_RUN,$(basename $@).log) scripts/layout_parasitics.tcl > /dev/null \
	    || (tail -20 $(basename $@).log; exit 1)

# Flat timing of the top with the partition's netlist and parasitics in every instance, in each
# mode of the top's sign-off configuration at SS, TT and FF, one session each
FLAT_DIR     := $(CHECKS)/flat
FLAT_CORNERS := ss tt ff
SIGNOFF_MODES = import sys, tomllib; \
    modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
    [sys.exit("mode " + m["name"] + " sets vars, which the flat timing does not pass") for m in modes if "vars" in m]; \
    [print(m["name"], ",".join(m["sdc"])) for m in modes]

flat-timing: $(call parasitics,dsync_top).spef $(call parasitics,dsync_cg).spef scripts/flat_timing.tcl scripts/load_layouts.tcl
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	@python3 -c '$(SIGNOFF_MODES)' signoff/dsync_top.toml > $(FLAT_DIR)/modes && test -s $(FLAT_DIR)/modes
	@status=0; \
	while read mode sdc; do for corner in $(FLAT_CORNERS); do \
	    FLAT_MODE=$$mode FLAT_SDC="$$(echo $$sdc | tr , ' ')" FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_DIR) \
	    FLAT_TOP=$(call parasitics,dsync_top) FLAT_BLOCK=$(call parasitics,dsync_cg) \
	        $(call LAYOUT_RUN,$(FLAT_DIR)/$$mode.$$corner.log) scripts/flat_timing.tcl > /dev/null 2>&1 || status=1; \
	    grep -h -e '^FAULT' -e '^FLAT TIMING' $(FLAT_DIR)/$$mode.$$corner.log || echo "FLAT TIMING FAIL: $$mode $$corner did not finish"; \
	done; done < $(FLAT_DIR)/modes; \
	{ sort -u $(FLAT_DIR)/*.notes | grep -v -e '^mode' -e '^FAULT'; echo; \
	  { printf 'mode\tcorner\tcheck\tclock\tslack_ps\tendpoint\n'; cat $(FLAT_DIR)/*.slack.tsv; } | column -t -s "$$(printf '\t')"; \
	  echo; grep -h -e '^FAULT' -e '^FLAT TIMING' $(FLAT_DIR)/*.log; } > $(FLAT_DIR)/report.txt; \
	echo "flat timing $$([ $$status = 0 ] && echo passes || echo fails), see $(FLAT_DIR)/report.txt"; \
	exit $$status

# Targets that sign-off does not judge. Clock insertion, skew and clock-path slew are read from
# the flat timing's arrivals and slews, the outline, utilization, channels, pins and chains, hold
# buffers and SLVT share from each layout. Every check runs, and the target fails if one does.
check-targets:
	@$(MAKE) --no-print-directory -k check-clocks check-clock-slew check-outline check-hold-buffers check-slvt \
	    check-idle-power

check-outline:
	@status=0; \
	$(foreach level,$(LEVELS),python3 scripts/check_floorplan.py $(level) $(BUILD)/$(level)/$(call check_stage,$(level)).def --final || status=1;) \
	exit $$status

check-clocks:
	@python3 scripts/check_targets.py clocks $(FLAT_DIR)

check-clock-slew:
	@python3 scripts/check_targets.py clock-slew $(FLAT_DIR)

check-hold-buffers check-slvt: check-%:
	@status=0; \
	$(foreach level,$(LEVELS),python3 scripts/check_targets.py $* $(level) $(BUILD)/$(level)/$(call check_stage,$(level)).def || status=1;) \
	exit $$status

# IDLE POWER
# Each level's bench runs its idle and workload tests on the level's netlist (the top with the
# partition's in every instance) and dumps the activity of the netlist. The top's bench prints
# the window of each test, taken from an RTL run first. Power comes from the layout's netlist
# and parasitics at the typical corner.
ACTIVITY_DIR := $(CHECKS)/activity
bench_files   = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/$(1).json)
ACTIVITY_TOOLS := scripts/activity.py tests/power/activity_window.sv
.PRECIOUS: $(ACTIVITY_DIR)/dsync_cg/%.saif $(ACTIVITY_DIR)/dsync_top/%.saif $(ACTIVITY_DIR)/dsync_top_rtl/%.log \
           $(ACTIVITY_DIR)/%.power.json

$(ACTIVITY_DIR)/dsync_cg/obj/bench: $(call parasitics,dsync_cg).spef $(call bench_files,dsync_cg) $(ACTIVITY_TOOLS)
	python3 scripts/activity.py build --design designs/dsync_cg.json --netlist $(call parasitics,dsync_cg).v \
	    --out $(ACTIVITY_DIR)/dsync_cg --jobs $(THREADS)

$(ACTIVITY_DIR)/dsync_top/obj/bench: $(call parasitics,dsync_top).spef $(call parasitics,dsync_cg).spef \
                                     $(call bench_files,dsync_top) $(ACTIVITY_TOOLS)
	python3 scripts/activity.py build --design designs/dsync_top.json \
	    --netlist $(call parasitics,dsync_top).v $(call parasitics,dsync_cg).v --out $(ACTIVITY_DIR)/dsync_top --jobs $(THREADS)

$(ACTIVITY_DIR)/dsync_top_rtl/obj/bench: $(call rtl_files,dsync_top) $(call bench_files,dsync_top) scripts/activity.py
	python3 scripts/activity.py build --design designs/dsync_top.json --rtl --out $(ACTIVITY_DIR)/dsync_top_rtl --jobs $(THREADS)

$(ACTIVITY_DIR)/dsync_top_rtl/%.log: $(ACTIVITY_DIR)/dsync_top_rtl/obj/bench
	python3 scripts/activity.py run --out $(@D) --test $* --no-activity

$(ACTIVITY_DIR)/dsync_cg/%.saif: $(ACTIVITY_DIR)/dsync_cg/obj/bench
	python3 scripts/activity.py run --out $(@D) --test $*

$(ACTIVITY_DIR)/dsync_top/%.saif: $(ACTIVITY_DIR)/dsync_top/obj/bench $(ACTIVITY_DIR)/dsync_top_rtl/%.log
	python3 scripts/activity.py run --out $(@D) --test $* --window-from $(ACTIVITY_DIR)/dsync_top_rtl/$*.log

$(ACTIVITY_DIR)/%.power.json: $(ACTIVITY_DIR)/%.saif scripts/activity_power.tcl scripts/load_layouts.tcl
	POWER_LEVEL=$(patsubst %/,%,$(dir $*)) POWER_SAIF=$< POWER_OUT=$(basename $@) POWER_SCOPE=$(patsubst %/,%,$(dir $*))_tb/dut \
	POWER_LAYOUT=$(call parasitics,$(patsubst %/,%,$(dir $*))) \
	POWER_BLOCK=$(if $(filter dsync_top/%,$*),$(call parasitics,dsync_cg)) \
	    $(call LAYOUT_RUN,$(basename $@).log) scripts/activity_power.tcl > /dev/null \
	    || (grep -h '^FAULT' $(basename $@).log; rm -f $@; exit 1)

check-idle-power: check-idle-power-cg check-idle-power-top

check-idle-power-cg check-idle-power-top: check-idle-power-%: $(ACTIVITY_DIR)/dsync_%/idle.power.json \
                                                              $(ACTIVITY_DIR)/dsync_%/workload.power.json
	@python3 scripts/check_targets.py idle-power dsync_$* $^

FORCE:
