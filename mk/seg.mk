# Segment unit: manager, drain, readout engine and SDRAM register slave
SEG_OUT     ?= $(BUILD)/seg
SEG_DRAIN   ?= rtl/seg/seg_drain.sv
SEG_READOUT ?= rtl/seg/readout_engine.sv
SEG_PKG     := rtl/pkg/dso_pkg.sv rtl/bus/bus_pkg.sv rtl/pkg/sys_pkg.sv
SEG_RTL     := $(SEG_PKG) rtl/lib/sync_bit.sv rtl/seg/seg_regs.sv rtl/seg/seg_manager.sv $(SEG_DRAIN) \
               $(SEG_READOUT) rtl/seg/seg_unit.sv
SEG_WAIVERS := rtl/seg/seg_lint.vlt

.PHONY: check-lint-seg check-synth-seg check-unit-seg check-unit-seg-sdram check-unit-seg-fault \
  check-unit-seg-buffered-bad check-unit-seg-fetch-busy-bad \
  check-unit-seg-busy-early-bad check-unit-seg-room-bad check-unit-seg-done-bad \
  check-unit-seg-empty-read-bad check-unit-seg-write-pointer-bad ooc-seg

check-lint-seg:
	verilator --lint-only -Wall $(SEG_WAIVERS) $(SEG_RTL) --top-module seg_unit

# The unit must map without latches or logic loops
check-synth-seg:
	@mkdir -p $(SEG_OUT)/synth
	yosys -q -l $(SEG_OUT)/synth/yosys.log -p "read_slang $(SEG_RTL); \
	  synth_ecp5 -nowidelut -top seg_unit -json $(SEG_OUT)/synth/seg_unit.json; tee -q -o $(SEG_OUT)/synth/stat.txt stat"
	! grep -E '^Latch inferred' $(SEG_OUT)/synth/yosys.log
	! grep -E '^Warning: found logic loop' $(SEG_OUT)/synth/yosys.log
	grep -qE '^ +[0-9]+ +TRELLIS_FF' $(SEG_OUT)/synth/stat.txt

$(SEG_OUT)/tb/tb: $(SEG_RTL) tb/unit/seg/tb_seg.sv
	@mkdir -p $(@D)
	verilator --binary --timing -j 2 -O1 -Wno-fatal -Wno-WIDTH -Wno-UNUSED --top-module tb_seg -Mdir $(@D) -o tb \
	  $(SEG_RTL) tb/unit/seg/tb_seg.sv > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

check-unit-seg: $(SEG_OUT)/tb/tb
	$< > $<.log 2>&1 || { tail -n 30 $<.log; exit 1; }
	grep -v '^PASS' $<.log | tail -n 20
	grep -q '^PASS tb_seg' $<.log

# A drain that writes header version 2 must fail the bench
check-unit-seg-fault:
	@mkdir -p $(BUILD)/seg/fault
	sed "s/header_bytes, 16'd1, 32'h4B53_4547/header_bytes, 16'd2, 32'h4B53_4547/" $(SEG_DRAIN) \
	  > $(BUILD)/seg/fault/seg_drain.sv
	! cmp -s $(SEG_DRAIN) $(BUILD)/seg/fault/seg_drain.sv
	! $(MAKE) --no-print-directory check-unit-seg SEG_DRAIN=$(BUILD)/seg/fault/seg_drain.sv SEG_OUT=$(BUILD)/seg/fault
	grep -q 'segment A: slot byte 4 is 0x02, expected 0x01' $(BUILD)/seg/fault/tb/tb.log

# A readout that counts five bytes for each written word must fail the bench's count check
check-unit-seg-buffered-bad:
	@mkdir -p $(BUILD)/seg/buffered-bad
	sed "s/buffered + (written ? 14'd4 : 14'd0)/buffered + (written ? 14'd5 : 14'd0)/" $(SEG_READOUT) \
	  > $(BUILD)/seg/buffered-bad/readout_engine.sv
	! cmp -s $(SEG_READOUT) $(BUILD)/seg/buffered-bad/readout_engine.sv
	! $(MAKE) --no-print-directory check-unit-seg SEG_READOUT=$(BUILD)/seg/buffered-bad/readout_engine.sv \
	  SEG_OUT=$(BUILD)/seg/buffered-bad
	grep -q 'readout holds [0-9]* bytes by its count, more than its FIFO' $(BUILD)/seg/buffered-bad/tb/tb.log

# A fetcher whose busy flag is never set must fail the bench's idle-fetcher check
check-unit-seg-fetch-busy-bad:
	@mkdir -p $(BUILD)/seg/fetch-busy-bad
	sed "s/fetch_busy <= !rst && (issue ||/fetch_busy <= !rst \&\& (1'b0 \&\&/" $(SEG_READOUT) \
	  > $(BUILD)/seg/fetch-busy-bad/readout_engine.sv
	! cmp -s $(SEG_READOUT) $(BUILD)/seg/fetch-busy-bad/readout_engine.sv
	! $(MAKE) --no-print-directory check-unit-seg SEG_READOUT=$(BUILD)/seg/fetch-busy-bad/readout_engine.sv \
	  SEG_OUT=$(BUILD)/seg/fetch-busy-bad
	grep -q 'readout fetch_busy clear with client_busy 1' $(BUILD)/seg/fetch-busy-bad/tb/tb.log

# A fetcher whose busy flag falls with rd_done itself, a clock early, must fail the same check
check-unit-seg-busy-early-bad:
	@mkdir -p $(BUILD)/seg/busy-early-bad
	sed "s/(fetch_busy && !rd_done_q)/(fetch_busy \&\& !rd_done)/" $(SEG_READOUT) \
	  > $(BUILD)/seg/busy-early-bad/readout_engine.sv
	! cmp -s $(SEG_READOUT) $(BUILD)/seg/busy-early-bad/readout_engine.sv
	! $(MAKE) --no-print-directory check-unit-seg SEG_READOUT=$(BUILD)/seg/busy-early-bad/readout_engine.sv \
	  SEG_OUT=$(BUILD)/seg/busy-early-bad
	grep -q 'readout fetch_busy clear a clock after client_busy 1' $(BUILD)/seg/busy-early-bad/tb/tb.log

# A fetcher that counts the whole FIFO as room must fail the bench's occupancy checks
check-unit-seg-room-bad:
	@mkdir -p $(BUILD)/seg/room-bad
	sed "s/fifo_words <= 11'(FIFO_WORDS - 64)/fifo_words <= 11'(FIFO_WORDS)/" $(SEG_READOUT) \
	  > $(BUILD)/seg/room-bad/readout_engine.sv
	! cmp -s $(SEG_READOUT) $(BUILD)/seg/room-bad/readout_engine.sv
	! $(MAKE) --no-print-directory check-unit-seg SEG_READOUT=$(BUILD)/seg/room-bad/readout_engine.sv \
	  SEG_OUT=$(BUILD)/seg/room-bad
	grep -q 'readout issues a burst with [0-9]* words in its FIFO, more than 960' $(BUILD)/seg/room-bad/tb/tb.log
	grep -q 'readout writes a word into its FIFO with [0-9]* words held' $(BUILD)/seg/room-bad/tb/tb.log

# The same bench on the SDRAM controller, its I/O registers and the part model
SEG_SDRAM_CTRL ?= rtl/sdram/sdram_ctrl.sv
SEG_SDRAM      := $(SEG_SDRAM_CTRL) rtl/io/sdram_io.sv sim/ecp5/ODDRX1F.sv tb/models/sdram_model.sv

$(SEG_OUT)/tb_sdram/tb: $(SEG_RTL) $(SEG_SDRAM) tb/unit/seg/tb_seg.sv
	@mkdir -p $(@D)
	verilator --binary --timing -j 2 -O1 -Wno-fatal -Wno-WIDTH -Wno-UNUSED -DREAL_SDRAM --top-module tb_seg \
	  -Mdir $(@D) -o tb $(SEG_RTL) $(SEG_SDRAM) tb/unit/seg/tb_seg.sv > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }

check-unit-seg-sdram: $(SEG_OUT)/tb_sdram/tb
	$< > $<.log 2>&1 || { tail -n 30 $<.log; exit 1; }
	grep -v '^PASS' $<.log | tail -n 20
	grep -q '^PASS tb_seg' $<.log

# A controller that raises rd_done with the burst's last word must fail the client rule
check-unit-seg-done-bad:
	@mkdir -p $(BUILD)/seg/done-bad
	sed "s/rd_done       <= capture_last\[CAPTURE_DELAY\];/rd_done       <= capture_last[CAPTURE_DELAY-1];/" \
	  rtl/sdram/sdram_ctrl.sv > $(BUILD)/seg/done-bad/sdram_ctrl.sv
	! cmp -s rtl/sdram/sdram_ctrl.sv $(BUILD)/seg/done-bad/sdram_ctrl.sv
	! $(MAKE) --no-print-directory check-unit-seg-sdram SEG_SDRAM_CTRL=$(BUILD)/seg/done-bad/sdram_ctrl.sv \
	  SEG_OUT=$(BUILD)/seg/done-bad
	grep -q '^ERROR [0-9]*: SDRAM rd_done in a clock with rd_data_valid' $(BUILD)/seg/done-bad/tb_sdram/tb.log
	grep -q '^ERROR [0-9]*: readout sees rd_done in a clock with rd_data_valid' $(BUILD)/seg/done-bad/tb_sdram/tb.log

# A readout that reads the first word after a reset in the clock it is written must fail the empty-read check
check-unit-seg-empty-read-bad:
	@mkdir -p $(BUILD)/seg/empty-read-bad
	sed "s/assign fifo_read     = fifo_filled \&\&/assign fifo_read     = (fifo_filled || (fifo_write \&\& fifo_wr == 11'd0)) \&\&/" \
	  $(SEG_READOUT) > $(BUILD)/seg/empty-read-bad/readout_engine.sv
	! cmp -s $(SEG_READOUT) $(BUILD)/seg/empty-read-bad/readout_engine.sv
	! $(MAKE) --no-print-directory check-unit-seg SEG_READOUT=$(BUILD)/seg/empty-read-bad/readout_engine.sv \
	  SEG_OUT=$(BUILD)/seg/empty-read-bad
	grep -q '^ERROR [0-9]*: readout reads its FIFO while empty' $(BUILD)/seg/empty-read-bad/tb/tb.log

# A write address that moves with written, a clock late, must fail the pointer comparison
check-unit-seg-write-pointer-bad:
	@mkdir -p $(BUILD)/seg/write-pointer-bad
	sed "s/if (fifo_write) fifo_wr <= fifo_wr + 1'b1;/if (written) fifo_wr <= fifo_wr + 1'b1;/" $(SEG_READOUT) \
	  > $(BUILD)/seg/write-pointer-bad/readout_engine.sv
	! cmp -s $(SEG_READOUT) $(BUILD)/seg/write-pointer-bad/readout_engine.sv
	! $(MAKE) --no-print-directory check-unit-seg SEG_READOUT=$(BUILD)/seg/write-pointer-bad/readout_engine.sv \
	  SEG_OUT=$(BUILD)/seg/write-pointer-bad
	grep -q '^ERROR [0-9]*: readout FIFO pointers hold [0-9]* words, the strobes give [0-9]*$$' \
	  $(BUILD)/seg/write-pointer-bad/tb/tb.log

# Out-of-context timing on two seeds, several minutes each; not part of CI
ooc-seg:
	flow/ooc/seg.sh 1 2
