# ============================================================================
# eco.mk    Optional make include for a functional ECO
# ============================================================================
# The Makefile does not include this file. An ECO names it after the
# Makefile, with its level, routed start database, RTL patches, sign-off
# configuration and cell prefix:
#
#   make -f Makefile -f eco/eco.mk eco ECO_LEVEL=ifi_top ECO_PREFIX=eco13_ \
#       ECO_START=START.odb ECO_PATCHES="eco/rtl.patch eco/bench.patch" \
#       ECO_CONFIG=signoff/NAME.toml
#
# The patches are applied in order with patch -p1 to a copy of the sources
# in ECO_LAYOUT/src, and the level is synthesized there by the copy's own
# rules into ECO_LAYOUT/build, which gives the new netlist. An ECO without
# patches names its netlist instead (ECO_NETLIST=NEW/synth.v).
#
# make -f Makefile -f eco/eco.mk eco-help lists the targets.
#
# The start and the netlist are read as they stand. A start that this make
# would rebuild from the changed RTL (build/LEVEL/final.odb after the RTL
# changes) already holds the change, so the start must be a copy of the
# released database or a build of the unchanged sources. Patches leave the
# checkout's own sources unchanged, so build/LEVEL/final.odb can serve.

ECO_PARAMETERS := ECO_LEVEL ECO_START ECO_NETLIST ECO_CONFIG ECO_PREFIX
ECO_LAYOUT     ?= $(BUILD)/eco
ECO_RESULTS     = $(ECO_LAYOUT)/$(ECO_LEVEL)
ECO_START_DEF  ?= $(ECO_START:.odb=.def)

# Patched copy and its build
ECO_COPY  := Makefile eco design.json designs rtl tb model tests constraints tools scripts views flow signoff
ECO_SRC    = $(ECO_LAYOUT)/src
ECO_BUILD  = $(abspath $(ECO_LAYOUT)/build)

ifneq ($(ECO_PATCHES),)
ECO_NETLIST ?= $(ECO_BUILD)/$(ECO_LEVEL)/synth.v
endif

# The file list beside the copy's netlist is relative to the copy
ECO_RTL_ROOT = $(if $(filter $(ECO_BUILD)/%,$(abspath $(ECO_NETLIST))),$(ECO_SRC),.)

.PHONY: eco eco-help eco-src eco-synth eco-cones eco-layout eco-views eco-frozen eco-frozen-check \
        eco-verify eco-equiv eco-paths eco-picture

# Parameters that each goal needs
ECO_NEEDED_eco-src   := ECO_PATCHES
ECO_NEEDED_eco-synth := ECO_LEVEL ECO_PATCHES
ECO_GOALS             = $(filter-out eco-help,$(filter eco eco-%,$(MAKECMDGOALS)))
ECO_NEEDED            = $(sort $(foreach goal,$(ECO_GOALS),$(or $(ECO_NEEDED_$(goal)),$(ECO_PARAMETERS))))

$(foreach name,$(ECO_NEEDED),$(if $($(name)),,$(error $(name) is not set, see eco-help)))
ifneq ($(filter ECO_LEVEL,$(ECO_NEEDED)),)
$(if $(filter $(ECO_LEVEL),$(LEVELS)),,$(error ECO_LEVEL $(ECO_LEVEL) is none of $(LEVELS)))
endif

# The ECO's rules would take over the flow's own in the main build folder
$(if $(filter $(abspath $(BUILD)),$(abspath $(ECO_LAYOUT))),$(error ECO_LAYOUT must not be $(BUILD)))

# A layout folder among the copied ones would be copied into itself
$(if $(filter $(addsuffix /%,$(abspath $(ECO_COPY))),$(abspath $(ECO_LAYOUT))/),\
    $(error ECO_LAYOUT must not lie in $(ECO_COPY)))

eco-help:
	@echo "make -f Makefile -f eco/eco.mk TARGET ECO_LEVEL=level ECO_START=routed.odb \\"
	@echo "    ECO_PATCHES='eco/first.patch ...' ECO_CONFIG=signoff/name.toml ECO_PREFIX=prefix \\"
	@echo "    [ECO_NETLIST=synth.v] [ECO_LAYOUT=folder]"
	@echo ""
	@echo "ECO_PATCHES give the netlist of the patched copy. Without them, ECO_NETLIST must be given."
	@echo ""
	@echo "eco               layout, GDS and [frozen] exceptions"
	@echo "eco-src           sources copied to ECO_LAYOUT/src and patched"
	@echo "eco-synth         patched level synthesized into ECO_LAYOUT/build"
	@echo "eco-cones         changed cones of the new netlist against the start"
	@echo "eco-layout        the ECO's final database"
	@echo "eco-views         abstract, Liberty and SPEF of the final database"
	@echo "eco-frozen        [frozen] exceptions written into ECO_CONFIG"
	@echo "eco-frozen-check  ECO_CONFIG's exceptions compared with the layout"
	@echo "eco-verify        final database proved against the new netlist"
	@echo "eco-equiv         final netlist checked against the RTL"
	@echo "eco-paths         worst paths through the ECO's cells"
	@echo "eco-picture       layout picture with the ECO's cells ringed"
	@echo ""
	@echo "ECO_LEVEL   = $(ECO_LEVEL)"
	@echo "ECO_START   = $(ECO_START)"
	@echo "ECO_PATCHES = $(ECO_PATCHES)"
	@echo "ECO_NETLIST = $(ECO_NETLIST)"
	@echo "ECO_CONFIG  = $(ECO_CONFIG)"
	@echo "ECO_PREFIX  = $(ECO_PREFIX)"
	@echo "ECO_LAYOUT  = $(ECO_LAYOUT)"

# ---------------------------------------------------------------------------
# Patched sources and their synthesis
# ---------------------------------------------------------------------------
eco-src: $(ECO_SRC)/applied
eco-synth: $(ECO_BUILD)/$(ECO_LEVEL)/synth.v

# The copy is made again whenever a source or a patch changes its content
$(ECO_LAYOUT)/src.stamp: FORCE
	$(call content_stamp,$(ECO_PATCHES) $$(find $(ECO_COPY) -type f | sort),$(ECO_PATCHES))

# The patches are written against the frozen sources, so their context
# must match exactly (no fuzz). An empty patch would pass without a
# change, so it stops the copy too.
$(ECO_SRC)/applied: $(ECO_LAYOUT)/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	tar -c $(ECO_COPY) | tar -x -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	    test -s $$patch || { echo "eco-src: $$patch is missing or empty"; exit 1; }; \
	    patch -d $(ECO_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch -s < $$patch \
	        || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	printf '%s\n' $(ECO_PATCHES) > $@

# Synthesis by the copy's own rules, so that the script, the constraints
# and every setting are those of the frozen build
$(ECO_BUILD)/%/synth.v: $(ECO_SRC)/applied FORCE
	$(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(ECO_BUILD) THREADS=$(THREADS) $@

# ---------------------------------------------------------------------------
# Level
# ---------------------------------------------------------------------------
# Boxes of the cone search
ECO_BOXES_ifi_top         := link_slice,counter_bank,fabric_pll
ECO_BOX_LIBS_ifi_top      := $(BUILD)/link_slice/link_slice_ss.lib $(BUILD)/counter_bank/counter_bank_ss.lib \
                             views/pll/fabric_pll_ss.lib
ECO_BOXES_link_slice      := fakeram7_64x256,fakeram7_64x28
ECO_BOX_LIBS_link_slice   := $(addprefix $(PLATFORM)/lib/NLDM/,fakeram7_64x256.lib fakeram7_64x28.lib)
ECO_BOXES_counter_bank    := fakeregfile_128x64
ECO_BOX_LIBS_counter_bank := $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

# Repair rounds after the patch, in the order of the level's own flow
ECO_ROUNDS_ifi_top := 7_eco_shift 7_eco 7_eco_bypass
ECO_ROUNDS          = $(or $(ECO_ROUNDS_$(ECO_LEVEL)),7_eco)

# Partition views, as the level's stages read them
ECO_PARTITIONS = $(GDS_PARTITIONS_$(ECO_LEVEL))

$(ECO_LAYOUT)/views.links: $(foreach level,$(ECO_PARTITIONS),$(BUILD)/$(level)/views.stamp)
	@mkdir -p $(ECO_LAYOUT)
	for level in $(ECO_PARTITIONS); do ln -sfn $(abspath $(BUILD))/$$level $(ECO_LAYOUT)/$$level; done
	cat /dev/null $^ > $@

# ---------------------------------------------------------------------------
# Cones
# ---------------------------------------------------------------------------
# The changed registers' cones are found by comparing the new netlist with
# the start database's connectivity, cut at nets that compute the same
# function
ECO_CONES_OPTIONS = --new $(ECO_NETLIST) --top $(ECO_LEVEL) --liberty-dir $(PLATFORM)/lib/NLDM \
                    --boxes $(ECO_BOXES_$(ECO_LEVEL)) --box-liberty $(ECO_BOX_LIBS_$(ECO_LEVEL)) \
                    --prefix $(ECO_PREFIX)

eco-cones: $(ECO_RESULTS)/cones.tcl

$(ECO_RESULTS)/cones.tcl: $(ECO_RESULTS)/start.txt $(ECO_NETLIST) eco/cones.py $(ECO_LAYOUT)/views.links
	python3 eco/cones.py --old $(ECO_RESULTS)/start.txt $(ECO_CONES_OPTIONS) --out $(ECO_RESULTS)/cones.json \
	    > $(ECO_RESULTS)/cones.log 2>&1 || { tail -20 $(ECO_RESULTS)/cones.log; exit 1; }
	@tail -2 $(ECO_RESULTS)/cones.log

# Every register input and output port of the final database proved equal
# to the new netlist's by the same simulation and solver
eco-verify: $(ECO_RESULTS)/final.txt $(ECO_NETLIST) eco/cones.py
	python3 eco/cones.py --verify --old $(ECO_RESULTS)/final.txt $(ECO_CONES_OPTIONS) \
	    --out $(ECO_RESULTS)/verify.txt > $(ECO_RESULTS)/verify.log 2>&1 \
	    || { tail -8 $(ECO_RESULTS)/verify.log; exit 1; }
	@tail -1 $(ECO_RESULTS)/verify.log

# ---------------------------------------------------------------------------
# Layout and GDS
# ---------------------------------------------------------------------------
include tools/eco.mk

eco-layout: $(ECO_RESULTS)/final.odb
eco-views: $(ECO_RESULTS)/views.stamp
eco-equiv: $(ECO_EQUIV)/pass
eco-paths: $(ECO_RESULTS)/paths.txt

$(ECO_RESULTS)/final.gds: $(ECO_RESULTS)/final.odb flow/gds.py $(GDS_LAYOUTS_$(ECO_LEVEL))
	klayout -zz -r flow/gds.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd design=$(ECO_RESULTS)/final.def \
	    -rd out=$@ -rd lefs="$(abspath $(GDS_LEFS) $(GDS_LEFS_$(ECO_LEVEL)))" \
	    -rd layouts="$(GDS_CELLS) $(abspath $(GDS_LAYOUTS_$(ECO_LEVEL)))" -rd black_boxes="$(BLACK_BOXES)" \
	    > $(ECO_RESULTS)/logs/gds.log 2>&1 || { tail -5 $(ECO_RESULTS)/logs/gds.log; exit 1; }
	@grep "^gds:" $(ECO_RESULTS)/logs/gds.log

$(ECO_RESULTS)/gds_check.log: $(ECO_RESULTS)/final.gds flow/gds_check.py
	klayout -zz -r flow/gds_check.py -rd gds=$< -rd top=$(ECO_LEVEL) -rd partitions="$(ECO_PARTITIONS)" \
	    -rd black_boxes="$(BLACK_BOXES)" > $@.next 2>&1 || { cat $@.next; exit 1; }
	@mv $@.next $@ && tail -1 $@

eco: $(ECO_RESULTS)/final.gds $(ECO_RESULTS)/gds_check.log $(ECO_RESULTS)/frozen.log

# ---------------------------------------------------------------------------
# Frozen exceptions
# ---------------------------------------------------------------------------
# The start's cells that the ECO replaced or moved, and its new registers,
# written into the [frozen] table of ECO_CONFIG
ECO_FROZEN_OPTIONS = --start $(ECO_START_DEF) --final $(ECO_RESULTS)/final.def \
                     --cones $(ECO_RESULTS)/cones.json --config $(ECO_CONFIG)

eco-frozen: $(ECO_RESULTS)/frozen.log

$(ECO_RESULTS)/frozen.log: $(ECO_RESULTS)/final.odb $(ECO_RESULTS)/cones.tcl $(ECO_CONFIG) eco/frozen.py
	python3 eco/frozen.py $(ECO_FROZEN_OPTIONS) > $@.next 2>&1 || { cat $@.next; exit 1; }
	@mv $@.next $@ && cat $@

eco-frozen-check: $(ECO_RESULTS)/final.odb $(ECO_RESULTS)/cones.tcl eco/frozen.py
	python3 eco/frozen.py $(ECO_FROZEN_OPTIONS) --check

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------
eco-picture: $(ECO_RESULTS)/$(ECO_LEVEL)_eco.png

$(ECO_RESULTS)/$(ECO_LEVEL)_final.png: $(ECO_RESULTS)/final.odb flow/picture.tcl
	LEVEL=$(ECO_LEVEL) BUILD_ROOT=$(ECO_LAYOUT) PLATFORM_DIR=$(PLATFORM) STAGE=final QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture.tcl > $(ECO_RESULTS)/logs/picture.log 2>&1 \
	    || { tail -5 $(ECO_RESULTS)/logs/picture.log; exit 1; }

$(ECO_RESULTS)/$(ECO_LEVEL)_eco.png: $(ECO_RESULTS)/$(ECO_LEVEL)_final.png $(ECO_RESULTS)/cones.tcl eco/mark_picture.py
	python3 eco/mark_picture.py --picture $< --def $(ECO_RESULTS)/final.def \
	    --cones $(ECO_RESULTS)/cones.json --prefix $(ECO_PREFIX) --out $@
