# USB bridge port: pin registers packed into the IOLOGIC

USB_PACK := $(BUILD)/usbfix/pack
USB_RTL := rtl/shell/shell_usb_fifo.sv

# Planted faults that the packing check must catch, each a sed script on the port
USB_PLANTED := capture-in-fabric capture-inferred rd-n-from-fabric release-with-enable capture-without-reset
USB_PLANT_capture-in-fabric := s/^    IFS1P3IX u_in .*$$/    always_ff @(posedge usb_clk) data_in_q[i] <= data_pad;/
USB_PLANT_capture-inferred := s/^  logic \[31:0\] data_in_q;/  (* syn_useioff *) logic [31:0] data_in_q;/; \
  s/^    IFS1P3IX u_in .*$$/    always_ff @(posedge usb_clk) if (pin_reset) data_in_q[i] <= 1'\''b0; else data_in_q[i] <= data_pad;/
USB_PLANT_rd-n-from-fabric := s/^  OFS1P3JX u_rd_n .*$$/  assign usb_rd_n = rd_n_q;/
USB_PLANT_release-with-enable := s/\(u_release .*\)\.SP(1'\''b1)/\1.SP(usb_rst_n)/
USB_PLANT_capture-without-reset := s/IFS1P3IX u_in      (.CD(pin_reset)/IFS1P3IX u_in      (.CD(1'\''b0)/

.PHONY: usb-proof usb-pack-check usb-pack-planted $(addprefix usb-planted-,$(USB_PLANTED))

# The pin decodes written out from the present state against their next-state definitions
usb-proof:
	rm -rf $(BUILD)/usbfix/proof
	tb/host/usb_proof.sh $(BUILD)/usbfix/proof

# The bridge port on its board pins, placed and routed on two seeds
usb-pack-check:
	rm -rf $(USB_PACK)/design
	mkdir -p $(USB_PACK)
	tb/host/usb_pack_run.sh $(USB_PACK)/design $(USB_RTL) 1 2 | tee $(USB_PACK)/design.log
	tail -n 1 $(USB_PACK)/design.log | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'
	$(MAKE) usb-pack-planted

usb-pack-planted: $(addprefix usb-planted-,$(USB_PLANTED))
	@echo "every planted fault caught"

$(addprefix usb-planted-,$(USB_PLANTED)): usb-planted-%:
	rm -rf $(USB_PACK)/planted/$*
	mkdir -p $(USB_PACK)/planted/$*
	sed -e '$(USB_PLANT_$*)' $(USB_RTL) > $(USB_PACK)/planted/$*/shell_usb_fifo.sv
	! cmp -s $(USB_RTL) $(USB_PACK)/planted/$*/shell_usb_fifo.sv
	tb/host/usb_pack_run.sh $(USB_PACK)/planted/$* $(USB_PACK)/planted/$*/shell_usb_fifo.sv 1 \
	  > $(USB_PACK)/planted/$*.log 2>&1; \
	  last=$$(tail -n 1 $(USB_PACK)/planted/$*.log); echo "== $*: $$last"; \
	  echo "$$last" | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' || \
	  (echo "FAIL  planted fault $* was not caught"; false)

test: usb-proof usb-pack-check

# LUT levels from the nearest register inside the port, judged on the synthesized pack harness
USB_DEPTH_LIMIT := 4

.PHONY: usb-depth
usb-depth:
	rm -rf $(BUILD)/usbfix/depth
	mkdir -p $(BUILD)/usbfix/depth
	TMPDIR=/tmp yosys -q -l $(BUILD)/usbfix/depth/yosys.log -p "read_verilog -lib +/ecp5/cells_sim.v; \
	  read_slang --top usb_pack_harness -v $$(yosys-config --datdir)/ecp5/cells_bb.v rtl/lib/lib_reset_sync.sv \
	    rtl/shell/shell_usb_clock.sv $(USB_RTL) tb/host/usb_pack_harness.sv; \
	  synth_ecp5 -nowidelut -top usb_pack_harness -json $(BUILD)/usbfix/depth/harness.json"
	tb/host/usb_depth.py $(BUILD)/usbfix/depth/harness.json --limit $(USB_DEPTH_LIMIT) --prefix u_usb.
