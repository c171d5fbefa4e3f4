# ============================================================================
# Makefile    Synthesis, layout, checks and sign-off of every level
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD       := build
LEVELS      := link_slice counter_bank ifi_top
PARTITIONS  := link_slice counter_bank
SIGNOFF     := signoff
FLOW_HOME   ?= /opt/orfs/flow

design_json = $(if $(filter ifi_top,$(1)),design.json,designs/$(1).json)

.PHONY: pictures handoff macro-views all synth equiv place ci ci-steps model signoff clean tools-present sim FORCE
.DELETE_ON_ERROR:
.SECONDARY:

all: synth

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# A stage depends on a stamp that holds the hashes of its inputs and its
# settings. The stamp is rewritten only when that text changes, so a stage
# reruns on new content and never on a new date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

FORCE:

# ---------------------------------------------------------------------------
# File lists
# ---------------------------------------------------------------------------
SIM_MODELS := views/macros/*.v views/pll/fabric_pll_model.v

$(BUILD)/%/rtl.f: FORCE
	@python3 scripts/design_files.py $(call design_json,$*) $@

$(BUILD)/%/bench.f: FORCE
	@python3 scripts/design_files.py $(call design_json,$*) $@ --bench --models $(wildcard $(SIM_MODELS))

BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("$(call design_json,$(LEVEL))"))["bench"]["top"])')

include tools/tools.mk
-include model/murphi/model.mk

# ---------------------------------------------------------------------------
# Synthesis, equivalence and placement
# ---------------------------------------------------------------------------
synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)
equiv: $(BUILD)/link_slice/equiv/pass
place: $(BUILD)/link_slice/4_place.odb

$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval equiv-$(level): $(BUILD)/$(level)/equiv/pass))
$(foreach level,$(LEVELS),$(eval place-$(level): $(BUILD)/$(level)/4_place.odb))

# The placed netlist is the one proved against the RTL in CI
$(BUILD)/link_slice/equiv/pass: $(BUILD)/link_slice/4_place.odb

# ---------------------------------------------------------------------------
# Layout to GDS
# ---------------------------------------------------------------------------
# Partitions are routed first. The top is floorplanned on their routed
# abstracts and timing views, and its GDS takes in theirs.
$(foreach level,$(LEVELS),$(eval route-$(level): $(BUILD)/$(level)/final.gds))
$(foreach level,$(LEVELS),$(eval views-$(level): $(BUILD)/$(level)/views.stamp))

$(BUILD)/ifi_top/1_floorplan.stamp: $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views.stamp)

# Every later stage of the top times the partitions by their views, so each
# stamp takes in their checksums. Only the floorplan did before, and a top
# built on changed views kept stages that timed the old ones.
TOP_STAGES := 2_pdn 3_scan 4_place 5_cts 5_shift 6_groute 7_droute 7_eco_shift 7_eco 7_eco_bypass \
              8_antenna 9_fill final
$(foreach stage,$(TOP_STAGES),$(eval $(BUILD)/ifi_top/$(stage).stamp: \
    $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views.stamp)))
$(BUILD)/ifi_top/views.stamp: $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views.stamp)

# The top's tree is built to the spine's clock arrival, for which it reads
# each partition's own insertion, written by the partition's final stage
$(BUILD)/%/clock_insertion.txt: $(BUILD)/%/final.odb
	@test -s $@ || { echo "$@ was not written by the final stage"; exit 1; }

$(BUILD)/ifi_top/5_cts.stamp: $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/clock_insertion.txt) \
                              flow/clock_target.tcl

# The top's pins are release 1.2's, read from the interface DEF
$(BUILD)/ifi_top/2_pdn.stamp: signoff/start/ifi_top.def

PLATFORM    := $(FLOW_HOME)/platforms/asap7
GDS_LEFS     = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
               $(addprefix $(PLATFORM)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                   asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeram7_64x28.lef fakeregfile_128x64.lef) \
               views/pll/fabric_pll.lef
GDS_CELLS    = $(addprefix $(PLATFORM)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds \
                   asap7sc7p5t_28_SL_220121a.gds)
BLACK_BOXES := fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64 fabric_pll

GDS_LEFS_ifi_top    = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(level).lef)
GDS_LAYOUTS_ifi_top = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final.gds)

.SECONDEXPANSION:
$(BUILD)/%/final.gds: $(BUILD)/%/final.odb flow/gds.py $$(GDS_LAYOUTS_$$*)
	klayout -zz -r flow/gds.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd design=$(BUILD)/$*/final.def \
	    -rd out=$@ -rd lefs="$(abspath $(GDS_LEFS) $(GDS_LEFS_$*))" \
	    -rd layouts="$(GDS_CELLS) $(abspath $(GDS_LAYOUTS_$*))" -rd black_boxes="$(BLACK_BOXES)" \
	    > $(BUILD)/$*/logs/gds.log 2>&1 || { tail -5 $(BUILD)/$*/logs/gds.log; exit 1; }
	@grep "^gds:" $(BUILD)/$*/logs/gds.log

# Each GDS is read back, and every partition merged into it must be drawn
# and placed
$(BUILD)/%/gds_check.log: $(BUILD)/%/final.gds flow/gds_check.py
	klayout -zz -r flow/gds_check.py -rd gds=$< -rd top=$* -rd partitions="$(GDS_PARTITIONS_$*)" \
	    -rd black_boxes="$(BLACK_BOXES)" > $@.next 2>&1 || { cat $@.next; exit 1; }
	@mv $@.next $@ && tail -1 $@

GDS_PARTITIONS_ifi_top := $(PARTITIONS)

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# For chip integration, every level's GDS (the top's with the partitions
# merged), abstract, Liberty and SPEF per corner, final netlist and the SDC
# of each mode, and the PLL's views, in one folder
HANDOFF := $(BUILD)/handoff
CORNERS := ss tt ff
MODES   := func bypass shift

handoff: $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/files.txt) $(HANDOFF)/pll/files.txt
	@du -sh $(HANDOFF)

$(foreach level,$(LEVELS) pll,$(eval handoff-$(level): $(HANDOFF)/$(level)/files.txt))

$(HANDOFF)/%/files.txt: $(BUILD)/%/final.gds $(BUILD)/%/gds_check.log $(BUILD)/%/views.stamp \
                        $(foreach mode,$(MODES),constraints/%_$(mode).sdc)
	@rm -rf $(@D) && mkdir -p $(@D)
	cp $(BUILD)/$*/final.gds $(@D)/$*.gds
	cp $(BUILD)/$*/gds_check.log $(BUILD)/$*/$*.lef $(@D)/
	cp $(BUILD)/$*/final.v $(@D)/$*.v
	for corner in $(CORNERS); do \
	    cp $(BUILD)/$*/$*_$$corner.lib $(@D)/$*_$$corner.lib && \
	    cp $(BUILD)/$*/$*_view_$$corner.spef $(@D)/$*_$$corner.spef || exit 1; \
	done
	cp $(foreach mode,$(MODES),constraints/$*_$(mode).sdc) $(@D)/
	cd $(@D) && find . -type f ! -name files.txt -printf '%-12s %f\n' | sort -k 2 > files.txt

PLL_VIEWS := $(addprefix views/pll/,fabric_pll.lef fabric_pll_ss.lib fabric_pll_tt.lib fabric_pll_ff.lib \
                 fabric_pll_model.v)

$(HANDOFF)/pll/files.txt: $(PLL_VIEWS)
	@rm -rf $(@D) && mkdir -p $(@D)
	cp $^ $(@D)/
	cd $(@D) && find . -type f ! -name files.txt -printf '%-12s %f\n' | sort -k 2 > files.txt

# Layout picture of the routed level, by the open tool
picture-%: $(BUILD)/%/final.odb
	LEVEL=$* BUILD_ROOT=$(BUILD) PLATFORM_DIR=$(PLATFORM) STAGE=final QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1 \
	    || { tail -5 $(BUILD)/$*/logs/picture.log; exit 1; }

# Pictures for the documents: each level whole with its spare groups
# ringed, and a close view of one group. SPARE_GROUP_level picks the group.
DOC_IMAGES     ?= doc/images
CELL_LEF_RVT   := $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef
SPARE_PICTURE   = python3 scripts/mark_spares.py $(1) --def $(BUILD)/$(2)/final.def \
                      --spares $(BUILD)/$(2)/spares.tsv --lef $(CELL_LEF_RVT)
SPARE_GROUP     = $(if $(SPARE_GROUP_$(1)),--group $(SPARE_GROUP_$(1)))

$(LEVELS:%=$(DOC_IMAGES)/%.png): $(DOC_IMAGES)/%.png: FORCE
	$(MAKE) --no-print-directory picture-$*
	$(call SPARE_PICTURE,whole,$*) --picture $(BUILD)/$*/$*_final.png --level $* --out $@

$(LEVELS:%=$(DOC_IMAGES)/%_spare_group.png): $(DOC_IMAGES)/%_spare_group.png: $(BUILD)/%/final.odb FORCE
	AREA="$$($(call SPARE_PICTURE,area,$*) $(call SPARE_GROUP,$*))" && \
	LEVEL=$* BUILD_ROOT=$(BUILD) PLATFORM_DIR=$(PLATFORM) STAGE=final QT_QPA_PLATFORM=offscreen \
	    AREA="$$AREA" PIXELS=1600 OUT=$(BUILD)/$*/$*_spare_group.png \
	    openroad -exit flow/picture.tcl > $(BUILD)/$*/logs/picture_group.log 2>&1 \
	    || { tail -5 $(BUILD)/$*/logs/picture_group.log; exit 1; }
	$(call SPARE_PICTURE,group,$*) $(call SPARE_GROUP,$*) --picture $(BUILD)/$*/$*_spare_group.png \
	    --level $* --out $@

pictures: $(foreach level,$(LEVELS),$(DOC_IMAGES)/$(level).png $(DOC_IMAGES)/$(level)_spare_group.png)

# ---------------------------------------------------------------------------
# Macro power views
# ---------------------------------------------------------------------------
MACRO_VIEWS := $(addprefix $(BUILD)/views/,fakeram7_64x256.lib fakeram7_64x28.lib fakeregfile_128x64.lib \
                   fabric_pll_ss.lib fabric_pll_tt.lib fabric_pll_ff.lib)

$(BUILD)/views/fabric_pll_%.lib: views/pll/fabric_pll_%.lib scripts/macro_power_views.py
	@mkdir -p $(@D)
	python3 scripts/macro_power_views.py $< $@

$(BUILD)/views/%.lib: scripts/macro_power_views.py
	@mkdir -p $(@D)
	python3 scripts/macro_power_views.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

macro-views: $(MACRO_VIEWS)

# ---------------------------------------------------------------------------
# Sign-off runs
# ---------------------------------------------------------------------------
# Quick checks of sources and benches on every level, with coverage since
# the RTL freeze and mutants since each bench first passed.
CHECKS_link_slice   := lock,design,bench,coverage,mutants
CHECKS_counter_bank := lock,design,bench,coverage,mutants
CHECKS_ifi_top      := lock,design,bench,coverage,mutants

# Early runs: the placed DEF where CI places the level, else the netlist
EARLY_INPUT_link_slice := $(BUILD)/link_slice/4_place.def
EARLY_INPUT             = $(or $(EARLY_INPUT_$(1)),$(BUILD)/$(1)/synth.v)

# The top's quick checks are the longest step of CI, so they keep four
# threads when the others get fewer
CHECK_THREADS_ifi_top := 4

check-%: FORCE macro-views
	$(SIGNOFF) run signoff/$*.toml --only $(CHECKS_$*) -j $(or $(CHECK_THREADS_$*),$(THREADS)) \
	    --out $(BUILD)/signoff/$*.check

early-%: FORCE macro-views $$(call EARLY_INPUT,$$*)
	$(SIGNOFF) run signoff/$*.toml --early $(call EARLY_INPUT,$*) -j $(THREADS) --out $(BUILD)/signoff/$*.early

$(BUILD)/link_slice/4_place.def: $(BUILD)/link_slice/4_place.odb

# Floorplan and scan rules on the placed slice
FLOORPLAN_CHECK := scripts/check_floorplan.tcl

floorplan-check-%: $(BUILD)/%/4_place.odb
	$(call PNR_ENV,$*) $(PNR) -exit -no_init -threads $(THREADS) -log $(BUILD)/$*/logs/floorplan_check.log \
	    $(FLOORPLAN_CHECK) > /dev/null 2>&1 || { tail -20 $(BUILD)/$*/logs/floorplan_check.log; exit 1; }

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# Every step runs even when an earlier one fails, and the target fails if
# any did. Three steps run side by side on two threads each, the top's
# quick checks on four, so that CI takes at most eight cores. The longest
# steps are listed first, because make starts them in this order.
CI_STEPS   := check-ifi_top $(addprefix check-,$(PARTITIONS)) early-ifi_top synth place equiv \
              early-link_slice early-counter_bank floorplan-check-link_slice
CI_JOBS    := 3
CI_THREADS := 2

ci:
	$(MAKE) --no-print-directory tools-present
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=target THREADS=$(CI_THREADS) ci-steps

ci-steps: $(CI_STEPS)

# ---------------------------------------------------------------------------
# Model checking
# ---------------------------------------------------------------------------
ifeq ($(wildcard model/murphi/model.mk),)
model:
	@echo "model: model/murphi/model.mk is missing, so no model was checked"; exit 1
endif

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------
# What the sign-off command does not measure: no unknown control output after
# reset, scan shift through every chain, insertion delay, skew and the clock
# arrival that the spine is built to, timing flat across both levels, the
# SLVT share, the IR drop summed per rail, and the spare cells of each level.
# They judge the sign-off outputs in build/signoff by level.
OWN_SIGNOFF := $(BUILD)/signoff
FLAT_ENV     = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SIGNOFF_ROOT=$(OWN_SIGNOFF) \
               FLAT_OUT=$(BUILD)/flat/$(1)/$(2) FLAT_MODE=$(1) CORNER=$(2)
FINAL_NETLISTS = $(foreach level,ifi_top link_slice counter_bank,$(OWN_SIGNOFF)/$(level)/layout/final.v)
OWN_CHECKS   := xcheck xcheck-final scan-shift-link_slice scan-shift-counter_bank scan-shift-ifi_top \
                clock-tree flat-timing vt-share ir-sum $(addprefix floorplan-check-,$(LEVELS)) \
                $(addprefix spare-check-,$(LEVELS))

.PHONY: own-checks xcheck xcheck-rtl xcheck-gates xcheck-final clock-tree flat-timing vt-share ir-sum

own-checks:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS)

xcheck: xcheck-rtl

xcheck-rtl:
	XCHECK_SIM='$(XCHECK_SIM)' scripts/xcheck.sh

xcheck-gates: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)
	XCHECK_SIM_GATES='$(XCHECK_SIM_GATES)' scripts/xcheck.sh \
	    $(BUILD)/ifi_top/synth.v $(BUILD)/link_slice/synth.v $(BUILD)/counter_bank/synth.v

xcheck-final:
	XCHECK_SIM_GATES='$(XCHECK_SIM_GATES)' XCHECK_WORK=$(BUILD)/xcheck/final scripts/xcheck.sh $(FINAL_NETLISTS)

scan-shift-link_slice scan-shift-counter_bank: scan-shift-%:
	SCAN_SIM='$(SCAN_SIM)' scripts/scan_shift.sh -l $* -c $(BUILD)/$*/scan_chains.txt $(OWN_SIGNOFF)/$*/layout/final.v

# The partitions sit on scan_in[3:0] (u_bank) and [7:4] to [19:16] (u_slice0 to u_slice3)
scan-shift-ifi_top:
	SCAN_SIM='$(SCAN_SIM)' scripts/scan_shift.sh -l ifi_top -c $(BUILD)/ifi_top/scan_chains.txt \
	    -c $(BUILD)/counter_bank/scan_chains.txt@0 -c $(BUILD)/link_slice/scan_chains.txt@4 \
	    -c $(BUILD)/link_slice/scan_chains.txt@8 -c $(BUILD)/link_slice/scan_chains.txt@12 \
	    -c $(BUILD)/link_slice/scan_chains.txt@16 $(FINAL_NETLISTS)

clock-tree:
	for mode in func bypass shift; do for corner in ss ff; do \
	    $(call FLAT_ENV,$$mode,$$corner) $(FLAT_STA) scripts/clock_tree.tcl || status=1; \
	done; done; exit $${status:-0}

flat-timing:
	for mode in func bypass shift; do for corner in ss tt ff; do \
	    $(call FLAT_ENV,$$mode,$$corner) $(FLAT_STA) scripts/flat_timing.tcl || status=1; \
	done; done; exit $${status:-0}

vt-share:
	python3 scripts/vt_share.py $(FINAL_NETLISTS)

ir-sum:
	python3 scripts/ir_sum.py --root $(OWN_SIGNOFF)

# Spare cells against the plan of specification section 9: every spare as
# inserted, by master, place and pin nets, their share of cells and area,
# and the largest distance from a register to a whole group
SPARE_GROUPS_link_slice   := 24
SPARE_GROUPS_counter_bank := 24
SPARE_GROUPS_ifi_top      := 20
SPARE_BARS = --radius 30 --min-share 1.0 --max-share 2.0 --min-groups $(SPARE_GROUPS_$(1))

$(addprefix spare-check-,$(LEVELS)): spare-check-%:
	python3 scripts/spare_check.py --def $(BUILD)/$*/final.def --list $(BUILD)/$*/spares.tsv \
	    $(call SPARE_BARS,$*) --out $(BUILD)/$*/spare_check.txt

# ---------------------------------------------------------------------------
# Full sign-off
# ---------------------------------------------------------------------------
# Every level to GDS from a clean build, partitions first, then the whole
# sign-off of each level. SIGNOFF_FLAGS takes --release and --record, and
# SIGNOFF_JOBS sets the sign-off's cores apart from the layout's threads.
SIGNOFF_JOBS ?= $(THREADS)

# The partitions' runs go side by side on half the cores each, and their
# logs follow in turn; the top's run needs theirs to judge its levels.
SIGNOFF_PARTITION_JOBS = $(shell echo $$(( ($(SIGNOFF_JOBS) + 1) / 2 )))

signoff: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds) macro-views
	@mkdir -p $(BUILD)/signoff
	pids=""; for level in $(PARTITIONS); do \
	    $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_PARTITION_JOBS) $(SIGNOFF_FLAGS) \
	        > $(BUILD)/signoff/$$level.out 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(foreach level,$(PARTITIONS),$(BUILD)/signoff/$(level).out); \
	$(SIGNOFF) run signoff/ifi_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $${status:-0}

clean:
	rm -rf $(BUILD)/*
