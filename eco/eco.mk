# ============================================================================
# eco.mk    Release 1.2 ECO on the release 1.1 top
# ============================================================================
# The frozen design builds as before. The ECO patches a copy of the sources
# under build/eco/src, synthesizes the patched top there with the same script
# and settings, and carries the changed cones into the routed 1.1 top.

ECO       := $(BUILD)/eco
ECO_SRC   := $(ECO)/src
ECO_BUILD := $(abspath $(ECO)/build)
ECO_COPY  := Makefile eco design.json designs rtl tb model tests constraints tools scripts views flow signoff
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)

.PHONY: eco eco-src eco-synth eco-equiv

eco-src: $(ECO_SRC)/applied
eco-synth: $(ECO_BUILD)/ifi_top/synth.v

# The copy is made again whenever a source or a patch changes its content
$(ECO)/src.stamp: FORCE
	$(call content_stamp,$(ECO_PATCHES) $$(find $(ECO_COPY) -type f | sort),)

$(ECO_SRC)/applied: $(ECO)/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	tar -c $(ECO_COPY) | tar -x -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@touch $@

# Synthesis of the patched top by the copy's own rules, so that the script,
# the constraints and every setting are those of the frozen build
$(ECO_BUILD)/ifi_top/synth.v: $(ECO_SRC)/applied FORCE
	$(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(ECO_BUILD) THREADS=$(THREADS) $@

# ---------------------------------------------------------------------------
# Cones
# ---------------------------------------------------------------------------
# The changed registers' cones are found by comparing the new netlist with
# the routed top's connectivity, cut at nets that compute the same function
include tools/eco.mk

ECO_BOX_LIBS := $(BUILD)/link_slice/link_slice_ss.lib $(BUILD)/counter_bank/counter_bank_ss.lib \
                views/pll/fabric_pll_ss.lib

$(ECO_RESULTS)/cones.tcl: $(ECO_RESULTS)/start.txt $(ECO_BUILD)/ifi_top/synth.v eco/cones.py $(ECO_LAYOUT)/views.links
	python3 eco/cones.py --old $(ECO_RESULTS)/start.txt --new $(ECO_BUILD)/ifi_top/synth.v --top ifi_top \
	    --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --box-liberty $(ECO_BOX_LIBS) \
	    --out $(ECO_RESULTS)/cones.json > $(ECO_RESULTS)/cones.log 2>&1 || { tail -20 $(ECO_RESULTS)/cones.log; exit 1; }
	@tail -2 $(ECO_RESULTS)/cones.log

# The finished top against the patched netlist: every register input and
# output port proved equal by the same simulation and solver
.PHONY: eco-verify
eco-verify: $(ECO_RESULTS)/final.txt $(ECO_BUILD)/ifi_top/synth.v eco/cones.py
	python3 eco/cones.py --verify --old $(ECO_RESULTS)/final.txt --new $(ECO_BUILD)/ifi_top/synth.v \
	    --top ifi_top --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --box-liberty $(ECO_BOX_LIBS) \
	    --out $(ECO_RESULTS)/verify.txt > $(ECO_RESULTS)/verify.log 2>&1 || { tail -8 $(ECO_RESULTS)/verify.log; exit 1; }
	@tail -1 $(ECO_RESULTS)/verify.log

# The same proof by the equivalence checker, against the patched RTL
eco-equiv: $(ECO_BUILD)/ifi_top/equiv_eco/pass

# ---------------------------------------------------------------------------
# GDS of the ECO's top
# ---------------------------------------------------------------------------
$(ECO_RESULTS)/final.gds: $(ECO_RESULTS)/final.odb flow/gds.py $(GDS_LAYOUTS_ifi_top)
	klayout -zz -r flow/gds.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd design=$(ECO_RESULTS)/final.def \
	    -rd out=$@ -rd lefs="$(abspath $(GDS_LEFS) $(GDS_LEFS_ifi_top))" \
	    -rd layouts="$(GDS_CELLS) $(abspath $(GDS_LAYOUTS_ifi_top))" -rd black_boxes="$(BLACK_BOXES)" \
	    > $(ECO_RESULTS)/logs/gds.log 2>&1 || { tail -5 $(ECO_RESULTS)/logs/gds.log; exit 1; }
	@grep "^gds:" $(ECO_RESULTS)/logs/gds.log

$(ECO_RESULTS)/gds_check.log: $(ECO_RESULTS)/final.gds flow/gds_check.py
	klayout -zz -r flow/gds_check.py -rd gds=$< -rd top=ifi_top -rd partitions="$(GDS_PARTITIONS_ifi_top)" \
	    -rd black_boxes="$(BLACK_BOXES)" > $@.next 2>&1 || { cat $@.next; exit 1; }
	@mv $@.next $@ && tail -1 $@

eco: $(ECO_RESULTS)/final.gds

# ---------------------------------------------------------------------------
# Picture of the delivered top, with the ECO's cells ringed
# ---------------------------------------------------------------------------
$(ECO_RESULTS)/ifi_top_final.png: $(ECO_RESULTS)/final.odb flow/picture.tcl
	LEVEL=ifi_top BUILD_ROOT=$(ECO_LAYOUT) PLATFORM_DIR=$(PLATFORM) STAGE=final QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture.tcl > $(ECO_RESULTS)/logs/picture.log 2>&1 \
	    || { tail -5 $(ECO_RESULTS)/logs/picture.log; exit 1; }

$(ECO_RESULTS)/ifi_top_eco.png: $(ECO_RESULTS)/ifi_top_final.png eco/mark_picture.py
	python3 eco/mark_picture.py --picture $< --def $(ECO_RESULTS)/final.def \
	    --cones $(ECO_RESULTS)/cones.json --out $@

doc/images/ifi_top.png: $(ECO_RESULTS)/ifi_top_eco.png
	convert $< -resize $(call DOC_IMAGE_WIDTH,ifi_top)x -colors 64 $@
