# Trial of the metal-only ECO flow on the start

.PHONY: eco-trial eco-trial-equiv eco-trial-image

# The trial rewires two spare inputs and one spare output of group 4, which
# changes no function, so the whole ECO flow can run on the start: patch,
# scratch routing and splice, final database, GDS, and the net-by-net
# comparison with its bad input. The trial's netlist is proved equal to rtl/.
TRIAL_DIR := $(ECO_DIR)/trial
TRIAL_TABLE := tests/cases/eco_trial.tsv

eco-trial: $(ECO_DIR)/start.digests
	@mkdir -p $(TRIAL_DIR)
	cp $(ECO_DIR)/start.digests $(TRIAL_DIR)/start.digests
	$(MAKE) --no-print-directory ECO_DIR=$(TRIAL_DIR) ECO_TABLE=$(TRIAL_TABLE) \
	  eco-patch eco-route eco-final eco-gds eco-compare eco-compare-selftest

eco-trial-equiv:
	$(MAKE) --no-print-directory ECO_DIR=$(TRIAL_DIR) ECO_TABLE=$(TRIAL_TABLE) ECO_RTL_DIR=rtl eco-patch-equiv

# Picture of the trial's region: its nets, the cells on them and the spare
# groups around them
# Highlights are drawn only with the window open, which exits 0 even on a
# failure, so the run is judged by the picture that it leaves.
TRIAL_IMAGE := $(TRIAL_DIR)/images/eco_region.png

eco-trial-image: $(TRIAL_DIR)/6_final.def flow/csr_indexer/eco_image.tcl
	rm -f $(TRIAL_IMAGE)
	ECO_IMAGE_DEF=$< ECO_IMAGE=$(TRIAL_IMAGE) ECO_IMAGE_NETS=$(TRIAL_DIR)/patch_nets.txt \
	  MACRO_LEFS=$(SLICE_VIEWS)/csr_slice.lef QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -gui -no_splash -threads $(THREADS) flow/csr_indexer/eco_image.tcl
	test -s $(TRIAL_IMAGE)
