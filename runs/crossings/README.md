# Reset assertions of other domains

`python3 tools/reset_crossing.py --build build/reset_crossing --domains flow/domains.csv --list
flow/crossings.csv` ran on the image at commit d18fa13, whose RTL is that of commit 5acb1ac. It elaborated and
checked the image in 16.9 s on one core (424 MB). The check exits 1. Every `async_fifo` and `pulse_sync` of the
image resets both halves from the joint reset of its two domains through a `reset_sync`, which asserts
asynchronously, so a reset of either domain clears the other half at any point of that half's clock. Registers
of the running domain that the reset does not clear read those flags in the same cycle. The routed check of
`flow/crossings.csv` bounds only the release of each reset, so none of these paths is timed.

The count of register cells (a cell is one RTL register of any width, or a memory write port) per domain and
origin is given in the following table, as printed.

```
Register cells by domain and origin
  Domain   Origin                                    Cleared  Reading   Listed
  mem      rst_sample_n                                    5        5        0
  mem      rst_solve_n                                    34       80        0
  mem      usb link reset                                 19       16        0
  sample   rst_mem_n                                       2        0        0
  sample   rst_solve_n                                    56       36        0
  solve    rst_mem_n                                      29       19        0
  solve    rst_sample_n                                   65      125        0
210 cleared, 281 reading and 0 listed register cells by origin
FAIL registers of a running domain change on another domain's reset without a synchronizer or a routed bound
```

The `rst_solve_n` rows come from `clocks.solve_reset` through the mem and sample halves of the FIFOs and pulse
crossings that face solve, the `rst_mem_n` and `rst_sample_n` rows likewise from the other side, and the usb link
reset row through the mem halves of the request and reply FIFOs. A few report lines follow, each with its
cleared registers or its readers and, on the line below, the registers that carry the reset or that it reads.

```
  mem      rst_solve_n              capture.sample_fifo: rd_bin, rd_gray, rd_hold_count, rd_reset.chain, rd_up, rd_valid, wr_ptr_sync.stage[0], wr_ptr_sync.stage[1], wr_up_sync.stage[0], wr_up_sync.stage[1]
                                    through capture.sample_fifo.rd_reset.chain, clocks.solve_reset.chain
  mem      rst_solve_n              outputs.snapshot_pulse: dst_pulse, dst_reset.chain, dst_seen, toggle_sync.stage[0], toggle_sync.stage[1]
                                    through clocks.solve_reset.chain, outputs.snapshot_pulse.dst_reset.chain
  mem      usb link reset           bridge.request_fifo: rd_bin, rd_gray, rd_hold_count, rd_reset.chain, rd_up, rd_valid, wr_ptr_sync.stage[0], wr_ptr_sync.stage[1], wr_up_sync.stage[0], wr_up_sync.stage[1]
                                    through bridge.request_fifo.rd_reset.chain, bridge.usb_link_reset.chain
  mem      rst_solve_n              bridge.bridge: access_done, access_read_data, access_status, request_pulse, state
                                    from bridge.bridge.request_crossing.ack_sync.stage[1], bridge.bridge.request_crossing.src_reset.chain, bridge.bridge.request_crossing.src_toggle, bridge.bridge.response_crossing.dst_pulse
  mem      rst_solve_n              capture.record: chunk_steps, discard_words, force_pending, head_ready, state, steps_left, stopped_by_overflow, stopped_by_reset, syncing, took, took_dropped, took_stale, torn, trigger_position, trigger_window, write_address, write_bursts, write_request, writing, written_units
                                    from capture.sample_fifo.rd_up, capture.sample_fifo.rd_valid, capture.sample_fifo.wr_up_sync.stage[1], capture.step_fifo.rd_up, capture.step_fifo.rd_valid, capture.step_fifo.wr_up_sync.stage[1]
  mem      rst_solve_n              dacs: channel_a, counter_clear, counting, issue_channel, issuing, pending, reading, reg_done, reg_read_data, reg_status, status_clear, valid_a
                                    from outputs.snapshot_pulse.dst_pulse
  mem      usb link reset           bridge.decoder: data_left, phase, send_crc, send_index, stalled, state, stream_index
                                    from bridge.reply_fifo.rd_ptr_sync.stage[1], bridge.reply_fifo.rd_up_sync.stage[1], bridge.reply_fifo.wr_gray, bridge.reply_fifo.wr_up
  mem      usb link reset           bridge.parser: byte_full, byte_value, gap, offset, timed_out
                                    from bridge.request_fifo.rd_valid
  mem      usb link reset           capture.readout: have_word, low_byte
                                    from bridge.reply_fifo.rd_ptr_sync.stage[1], bridge.reply_fifo.rd_up_sync.stage[1], bridge.reply_fifo.wr_gray, bridge.reply_fifo.wr_up
```

The capture record's `writing` and `write_request`, the DAC sequencer's `issuing`, `pending` and `valid_a`, and
the register bridge's `state` and `access_done` are among the readers, as are the decoder, parser and capture
readout behind the usb link reset. The usb halves of the two usb FIFOs are cleared by the mem reset and by
`link_up`, and these count as usb resets, because the mem reset clears `link_up` and `link_up` low asserts the
usb link reset. Nothing was simulated or routed for this record, and the check measures no delay.

In CI, `tests/test_crossings.py` runs the same check on the image, and on the planted design
`tests/cases/reset_crossing/two_resets.sv`, which fails with its joint reset and passes with the other domain's
reset synchronized. The 26 tests of the file took 24.9 s on one worker at commit d18fa13, of which the image check
took 16.1 s and the other eight new tests 1.2 s together. A later test of the same file checks the clock drivers
and reset sources of the report against the clock and reset plan on the same run.

## After the crossing-block mend

The crossing blocks were then rebuilt around `crossing_gate`, in which each half is reset by its own domain alone
and closes on its own clock edge when a two-flop synchronizer shows the other half down (Clocks and Resets,
Crossing blocks). The register bridge's held request and response fields and the samplers' window drop counts
lost their reset, so a reset of their own domain cannot change them while the other domain copies them. The same
command on the merged tree (commit 6487a8e) exits 0 in 15.0 s, as printed:

```
Cleared by another domain's reset
  none
Reading a cleared register in the same cycle
  none
0 cleared, 0 reading and 0 listed register cells by origin
PASS no register of a running domain changes on another domain's reset (7848 register cells)
```

The result before and after is given in the following table.

| RTL | Register cells | Cleared by another domain's reset | Reading them in the same cycle | Verdict |
|---|---|---|---|---|
| 5acb1ac (check at d18fa13) | 7,837 | 210 | 281 | FAIL |
| 6487a8e | 7,848 | 0 | 0 | PASS |

The new synchronizers of every crossing block are crossings of `flow/crossings.csv` through the lines of their
blocks, and `tools/crossing_report.py` requires each instance to have them. They have been routed only in the
small designs of `tests/test_crossings.py`. No route of the image or of the stand-in has been made since this
mend, so their routed delays in the image are not measured.
