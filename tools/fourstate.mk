# Four-state run of the top testbench (+test=xprop). Included from the Makefile after
# tools/tools.mk.

.PHONY: fourstate fourstate-fault

FOURSTATE_HOME := build/fourstate
FOURSTATE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/harrier_acl.json"))["files"]))')
FOURSTATE_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/harrier_acl.json"))["bench"]["files"]))')
# the clock gate's cell model and our own SRAM models
FOURSTATE_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  models/fakeram7_64x256.sv models/fakeram7_2048x39.sv

FOURSTATE_SIM = $(SIM) sim --top harrier_acl_tb --timescale 1ns/1ps \
  --threads $(THREADS) --build-threads $(THREADS) +test=xprop

# passes on exit 0 with BENCH PASS as the last line
fourstate: $(FOURSTATE_RTL) $(FOURSTATE_BENCH)
	mkdir -p $(FOURSTATE_HOME)
	$(FOURSTATE_SIM) $(FOURSTATE_RTL) $(FOURSTATE_BENCH) $(FOURSTATE_MODELS) \
	  > $(FOURSTATE_HOME)/xprop.log 2>&1; status=$$?; \
	tail -3 $(FOURSTATE_HOME)/xprop.log; \
	[ $$status -eq 0 ] && [ "$$(tail -1 $(FOURSTATE_HOME)/xprop.log)" = "BENCH PASS" ]

# A copy of the RTL in which the front end's forwarded flop has lost its reset. That
# flop holds until a request finishes, so it stays x and makes the AXI readies x after
# reset. The run must fail on an unknown output.
FOURSTATE_FAULT := $(FOURSTATE_HOME)/fault

fourstate-fault: $(FOURSTATE_RTL) $(FOURSTATE_BENCH)
	rm -rf $(FOURSTATE_FAULT)
	mkdir -p $(FOURSTATE_FAULT)/rtl
	cp $(FOURSTATE_RTL) $(FOURSTATE_FAULT)/rtl/
	perl -0pi -e "s/(if \(front_rst\) begin\n)\s*forwarded <= 1'b0;\n/\1/" \
	  $(FOURSTATE_FAULT)/rtl/acl_axi_front.sv
	! cmp -s rtl/acl_axi_front.sv $(FOURSTATE_FAULT)/rtl/acl_axi_front.sv
	$(FOURSTATE_SIM) $(addprefix $(FOURSTATE_FAULT)/,$(FOURSTATE_RTL)) $(FOURSTATE_BENCH) \
	  $(FOURSTATE_MODELS) > $(FOURSTATE_FAULT)/xprop.log 2>&1; status=$$?; \
	tail -3 $(FOURSTATE_FAULT)/xprop.log; \
	grep -q "^test xprop" $(FOURSTATE_FAULT)/xprop.log \
	  && grep -q "unknown" $(FOURSTATE_FAULT)/xprop.log \
	  && ! { [ $$status -eq 0 ] && [ "$$(tail -1 $(FOURSTATE_FAULT)/xprop.log)" = "BENCH PASS" ]; }
