# Trial of the metal-only ECO flow on the start

.PHONY: eco-trial eco-trial-equiv eco-trial-image

# The trial rewires three spare inputs and one spare output of group 4, which
# changes no function, so the whole ECO flow can run on the start: patch,
# scratch routing and splice, final database, GDS, and the net-by-net
# comparison with its bad input. The trial's netlist is proved equal to the
# release 1.5 RTL.
TRIAL_DIR := $(ECO_DIR)/trial
TRIAL_TABLE := tests/cases/eco_trial.tsv

eco-trial: $(ECO_DIR)/start.digests
	@mkdir -p $(TRIAL_DIR)
	cp $(ECO_DIR)/start.digests $(TRIAL_DIR)/start.digests
	$(MAKE) --no-print-directory ECO_DIR=$(TRIAL_DIR) ECO_TABLE=$(TRIAL_TABLE) \
	  eco-patch eco-route eco-final eco-gds eco-compare eco-compare-selftest

$(TRIAL_DIR)/equiv/report.json: $(TRIAL_DIR)/7_patch.odb flow/common/logic_netlist.py $(csr_indexer_EQUIV_JOB) tools/tools.mk
	rm -rf $(@D) && mkdir -p $(@D)/in
	python3 flow/common/logic_netlist.py $(TRIAL_DIR)/7_patch.v $(@D)/in/net.v --remove-port scan_out
	$(call EQUIV_REF,csr_indexer,$(@D)/in,$(csr_indexer_RTL))
	cp -r $(START_DIR)/synth/stages $(@D)/in/stages
	$(call EQUIV_CONFIG,csr_indexer) > $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQUIV_RUN) 2>&1 | tail -3

eco-trial-equiv: $(TRIAL_DIR)/equiv/report.json

# Picture of the AXI corner: the counters' bit 31 flops, the spare groups
# near them and the trial's nets
eco-trial-image: $(TRIAL_DIR)/6_final.def flow/csr_indexer/eco_image.tcl
	ECO_IMAGE_DEF=$< ECO_IMAGE=$(TRIAL_DIR)/images/eco_region.png ECO_IMAGE_NETS=$(TRIAL_DIR)/patch_nets.txt \
	  MACRO_LEFS=$(SLICE_VIEWS)/csr_slice.lef QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash -threads $(THREADS) flow/csr_indexer/eco_image.tcl
