# the netlist is the hash of the RTL, so that it changes exactly when the RTL does
RESULTS = $(WORK_HOME)/results/asap7/chest/base
REPORTS = $(WORK_HOME)/reports/asap7/chest/base

synth:
	mkdir -p $(RESULTS) $(REPORTS)
	cat $(sort $(wildcard $(RTL_DIR)/*.sv)) | sha256sum > $(RESULTS)/1_2_yosys.v
	echo stub > $(REPORTS)/synth_stat.txt
	echo $(notdir $(patsubst %/,%,$(dir $(WORK_HOME)))):synth >> $(CHEST_STUB_LOG)

clean_synth:
	rm -f $(RESULTS)/1_*
