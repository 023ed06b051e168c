Release 1.1
===========

Release 1.1 is commit 49d368c. Its layout is the build of ``route-10``: one ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder on a clean clone at dbc2b99 (145.8 minutes, run
record Route 10). That build folder was still on the machine. The commits from dbc2b99 to 49d368c
change records, documents and ``signoff/pending`` and no stage input: every one of the 18 stage
stamps of both levels was taken again at 49d368c and none changed. So no stage was rebuilt, and
``make release`` ran at 49d368c on the routed results of ``route-10``. Figures are at the slow
corner with OCV unless a line says otherwise.

**Release 1.1 passes ``signoff`` at both levels but is not accepted.** ``qps_slice`` and ``qps_top``
end SIGNOFF PASS. The project's rule report still fails at both levels on clock trunk wire off the
trunk layers (row ``routed_checks`` of ``signoff/pending``): 596.04 of 3,741.35 um off M5-M6 in the
slice and 428.20 of 6,654.80 um off M6-M7 at the top. The cause is the detailed router's short wire
round the clock buffers, joins between neighbouring pins of one net below the trunk layers and
access jogs at the pins (see Trunk pre-route trial, section Measurement). The slice's clock
insertion also stays above the plan (row ``slice_clock_skew``).

Release runs
------------

``make release`` ran from 02:33:19 to 03:09:28, 36.2 minutes, at 49d368c with the committed figures
of ``route-10`` in ``runs/signoff.csv``:

.. code-block:: text

   figures: bench_slice_descriptors_per_kcycle=499 bench_slice_latency_cycles=10 synth_cells=23963
            die_area_um2=13128 cell_area_um2=4492.9 wire_length_um=1.7544e+05 power_mw=38.278
            setup_slack_ns=0.00446 hold_slack_ns=0.002563 timed_endpoints=19192
   SIGNOFF PASS qps_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   qps_slice: exit status 0
   figures: bench_descriptors_per_kcycle=999 bench_latency_cycles=19 bench_storm_acceptance_permille=999
            synth_cells=18818 die_area_um2=1.1997e+05 cell_area_um2=3642.7 wire_length_um=3.4796e+05
            power_mw=177.16 setup_slack_ns=0.003647 hold_slack_ns=0.002333 timed_endpoints=20980
   SIGNOFF PASS qps_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   qps_top: exit status 0

The record group passed with 16 of 16 items at the slice and 19 of 19 at the top, so the release
runs found the figures that ``route-10`` recorded.

The project's checks
--------------------

These ran in ``route-10``'s ``make signoff`` on the same databases (``build/signoff/routed_checks.log``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing of the engine, func and shift
     - setup +4.7 ps, hold +17.2 ps (slow) and +2.3 ps (fast); skew 70.3 ps (slow) and 65.3 ps
       (fast) across 22,340 registers; latest register 515.5 ps (slow) and 335.7 ps (fast)
   * - crossing paths, scan chains, scan shifts, four-state checks
     - pass
   * - rule report, slice
     - fails: 2,025 trunk wires (596.04 of 3,741.35 um) off M5-M6 in 383 of 384 trunk nets; all
       31,344 signal nets routed, 0 shapes on the 408 free M6 tracks, padding 0, utilization 53.1%
       at the start and 59.5% routed, SLVT 2.5% of 31,254 cells
   * - rule report, top
     - fails: 1,424 trunk wires (428.20 of 6,654.80 um) off M6-M7 in 215 of 218 trunk nets; all
       25,613 signal nets routed, 0 shapes on the 1,324 free M7 tracks, padding 0, utilization
       52.0% at the start and 52.7% routed, SLVT 0.6% of 25,085 cells, channels within their limits

Worst paths
-----------

Each group below is sign-off's own timing report of the release run
(``build/signoff/LEVEL/timing/MODE/CORNER``), cut to the five worst paths over every path group by
``scripts/worst_paths.py``. A line gives the slack, the path group, start and end, the number of
cells on the data path, the clock arrival at the launching and the capturing register (for setup,
the capture edge is taken off), the slowest cell on the data path, the largest load on it, and any
port budget. In ``shift`` the hold paths are the same five, with the same slacks, as in ``func`` at
every corner and level, so only the setup paths of ``shift`` are listed.

``qps_slice``, func:

.. code-block:: text

   func SS setup
      4.50 ps  clk_core  dispatch_descriptor[29] -> dispatch_entry_port[84]$_DFF_P_  stages 8, clock 312.4 / 287.3 ps, largest BUFx2_ASAP7_75t_R 71.1 ps, input delay 700 ps
      4.60 ps  clk_core  dispatch_descriptor[4] -> dispatch_entry_port[59]$_DFF_P_  stages 8, clock 312.4 / 290.8 ps, largest BUFx2_ASAP7_75t_R 73.9 ps, input delay 700 ps
      4.70 ps  clk_core  pipeline/s1_entry[54]$_DFF_P_ -> pipeline/s2_charge[0]$_SDFF_PP1_  stages 27, clock 324.6 / 254.2 ps, largest SDFHx1_ASAP7_75t_L 100.2 ps
      5.80 ps  clk_core  pipeline/s1_entry[54]$_DFF_P_ -> pipeline/s2_charge[2]$_SDFF_PP1_  stages 27, clock 324.6 / 254.2 ps, largest SDFHx1_ASAP7_75t_L 100.2 ps
      6.20 ps  clk_core  pipeline/s1_entry[54]$_DFF_P_ -> pipeline/s2_charge[5]$_SDFF_PP1_  stages 27, clock 324.6 / 254.6 ps, largest SDFHx1_ASAP7_75t_L 100.2 ps
   func SS hold
     18.40 ps  clk_core  pipeline/s3_bank[79]$_DFF_P_ -> pipeline/s4_decay_sum[76]$_DFF_P_  stages 2, clock 244.8 / 300.0 ps, largest SDFHx1_ASAP7_75t_L 68.5 ps
     23.10 ps  clk_core  fence/g_context[7].way[0]$_DFF_P_ -> pipeline/s3_context[23]$_DFF_P_  stages 2, clock 250.5 / 282.4 ps, largest SDFHx1_ASAP7_75t_L 61.3 ps
     24.70 ps  clk_core  pipeline/s3_bank[3]$_DFF_P_ -> hold_buffer/g_next[27].pointer[0]$_DFF_P_  stages 2, clock 246.0 / 319.3 ps, largest SDFHx1_ASAP7_75t_L 95.4 ps
     25.20 ps  clk_core  verdict_output/output_fifo/g_entry[3].word[28]$_DFF_P_ -> pipeline/s3_pointer[17]$_DFF_P_  stages 2, clock 250.7 / 285.6 ps, largest SDFHx1_ASAP7_75t_L 56.9 ps
     25.40 ps  clk_core  verdict_output/output_fifo/g_entry[3].word[24]$_DFF_P_ -> pipeline/s3_pointer[13]$_DFF_P_  stages 2, clock 250.0 / 285.0 ps, largest SDFHx1_ASAP7_75t_L 57.2 ps
   func TT setup
    120.20 ps  clk_core  verdict_output/verdict_data[34]$_DFF_P_ -> verdict_data[34]  stages 4, clock 245.7 / 231.0 ps, largest INVx1_ASAP7_75t_R 103.5 ps, output delay -700 ps
    126.90 ps  clk_core  dispatch_descriptor[4] -> dispatch_entry_port[59]$_DFF_P_  stages 8, clock 231.0 / 217.2 ps, largest BUFx2_ASAP7_75t_R 49.6 ps, input delay 700 ps
    127.00 ps  clk_core  dispatch_descriptor[29] -> dispatch_entry_port[84]$_DFF_P_  stages 8, clock 231.0 / 214.0 ps, largest BUFx2_ASAP7_75t_R 47.5 ps, input delay 700 ps
    136.40 ps  clk_core  dispatch_descriptor[46] -> dispatch_entry_port[101]$_DFF_P_  stages 8, clock 231.0 / 214.2 ps, largest BUFx2_ASAP7_75t_R 53.2 ps, input delay 700 ps
    138.40 ps  clk_core  dispatch_config[22] -> dispatch_entry_port[38]$_DFF_P_  stages 8, clock 231.0 / 213.8 ps, largest BUFx2_ASAP7_75t_R 41.2 ps, input delay 700 ps
   func TT hold
     11.00 ps  clk_core  pipeline/s3_bank[79]$_DFF_P_ -> pipeline/s4_decay_sum[76]$_DFF_P_  stages 2, clock 184.6 / 222.0 ps, largest SDFHx1_ASAP7_75t_L 46.8 ps
     13.50 ps  clk_core  issue/input_fifo/g_entry[1].word[145]$_DFF_P_ -> issue/input_fifo/g_entry[0].word[145]$_DFF_P_  stages 3, clock 198.7 / 240.5 ps, largest SDFHx1_ASAP7_75t_L 37.6 ps
     15.10 ps  clk_core  pipeline/s3_bank[3]$_DFF_P_ -> hold_buffer/g_next[27].pointer[0]$_DFF_P_  stages 2, clock 184.3 / 235.9 ps, largest SDFHx1_ASAP7_75t_L 63.7 ps
     15.30 ps  clk_core  access_write_data_port[25]$_DFF_P_ -> access_write_data_port[10]$_DFF_P_  stages 2, clock 214.3 / 248.8 ps, largest SDFHx1_ASAP7_75t_L 37.8 ps
     15.30 ps  clk_core  issue/input_fifo/g_entry[1].word[140]$_DFF_P_ -> issue/input_fifo/g_entry[0].word[140]$_DFF_P_  stages 3, clock 199.7 / 240.3 ps, largest SDFHx1_ASAP7_75t_L 38.3 ps
   func FF setup
    186.60 ps  clk_core  verdict_output/verdict_data[34]$_DFF_P_ -> verdict_data[34]  stages 4, clock 198.0 / 184.8 ps, largest INVx1_ASAP7_75t_R 77.8 ps, output delay -700 ps
    194.30 ps  clk_core  dispatch_descriptor[4] -> dispatch_entry_port[59]$_DFF_P_  stages 8, clock 184.8 / 175.7 ps, largest BUFx2_ASAP7_75t_R 37.3 ps, input delay 700 ps
    194.80 ps  clk_core  dispatch_descriptor[29] -> dispatch_entry_port[84]$_DFF_P_  stages 8, clock 184.8 / 172.8 ps, largest BUFx2_ASAP7_75t_R 34.5 ps, input delay 700 ps
    201.70 ps  clk_core  dispatch_descriptor[46] -> dispatch_entry_port[101]$_DFF_P_  stages 8, clock 184.8 / 172.6 ps, largest BUFx2_ASAP7_75t_R 41.0 ps, input delay 700 ps
    203.60 ps  clk_core  dispatch_config[22] -> dispatch_entry_port[38]$_DFF_P_  stages 8, clock 184.8 / 172.6 ps, largest BUFx2_ASAP7_75t_R 31.3 ps, input delay 700 ps
   func FF hold
      2.60 ps  clk_core  pipeline/s4_tag[12]$_DFF_P_ -> pipeline/g_bank[0].bank/u_macro  stages 6, clock 153.6 / 198.9 ps, largest SDFHx1_ASAP7_75t_L 30.7 ps
      3.40 ps  clk_core  pipeline/s4_sequence[7]$_DFF_P_ -> pipeline/g_bank[1].bank/u_macro  stages 7, clock 153.0 / 197.3 ps, largest SDFHx1_ASAP7_75t_L 30.2 ps
      3.70 ps  clk_core  pipeline/s4_tag[0]$_DFF_P_ -> pipeline/g_bank[0].bank/u_macro  stages 6, clock 153.6 / 198.9 ps, largest SDFHx1_ASAP7_75t_L 30.5 ps
      4.30 ps  clk_core  pipeline/s4_tag[8]$_DFF_P_ -> pipeline/g_bank[0].bank/u_macro  stages 6, clock 153.5 / 198.9 ps, largest SDFHx1_ASAP7_75t_L 31.4 ps
      4.50 ps  clk_core  pipeline/s4_sequence[10]$_DFF_P_ -> pipeline/g_bank[3].bank/u_macro  stages 6, clock 156.4 / 192.3 ps, largest SDFHx1_ASAP7_75t_L 34.2 ps

``qps_slice``, shift setup (the 10 ns scan clock):

.. code-block:: text

   shift SS setup
   7593.50 ps  clk_core  dispatch_descriptor[29] -> dispatch_entry_port[84]$_DFF_P_  stages 8, clock 312.4 / 287.3 ps, input delay 2000 ps
   7593.60 ps  clk_core  dispatch_descriptor[4] -> dispatch_entry_port[59]$_DFF_P_  stages 8, clock 312.4 / 290.8 ps, input delay 2000 ps
   7596.60 ps  clk_core  verdict_output/verdict_data[34]$_DFF_P_ -> verdict_data[34]  stages 4, clock 331.4 / 312.4 ps, output delay -2000 ps
   7605.50 ps  clk_core  dispatch_stamp[1] -> dispatch_entry_port[1]$_DFF_P_  stages 8, clock 312.4 / 292.0 ps, input delay 2000 ps
   7607.50 ps  clk_core  dispatch_descriptor[46] -> dispatch_entry_port[101]$_DFF_P_  stages 8, clock 312.4 / 287.9 ps, input delay 2000 ps
   shift TT setup: the same ports, 7,709.2 to 7,727.4 ps
   shift FF setup: the same ports, 7,775.6 to 7,792.6 ps

What limits each group in the slice:

- Setup, slow: the port budget. The specification gives the slice's inputs 700 ps of the 1,111 ps
  cycle, and the input paths carry five hold buffers each, which the fast corner needs against the
  same budget's hold side. Behind them lies the first reg-to-reg path, 27 cells of logic depth from
  ``s1_entry`` to ``s2_charge`` (+4.7 ps), whose capture register is clocked 70 ps before its
  launch register.
- Setup, typical and fast: the output budget (``verdict_data``, 700 ps) and the input budget.
- Hold, slow and typical: clock skew. Each path is two cells, a register's clock-to-output and the
  wire, and its capture register is clocked 32 to 73 ps after its launch register.
- Hold, fast: clock skew at the SRAMs. The SRAMs' clock pins come 36 to 45 ps after the ``s4``
  registers that write them.

``qps_top``, func:

.. code-block:: text

   func SS setup
      3.60 ps  clk_core  qm_verdict_ready -> u_merge/u_output_skid/read_pointer$_SDFFE_PP0P_  stages 11, clock 467.9 / 429.3 ps, largest BUFx2_ASAP7_75t_R 47.4 ps, input delay 720 ps
      5.60 ps  clk_core  qm_verdict_ready -> u_merge/u_output_skid/count[0]$_SDFF_PP0_  stages 11, clock 467.9 / 429.7 ps, largest BUFx2_ASAP7_75t_R 47.4 ps, input delay 720 ps
      7.70 ps  clk_core  qm_verdict_ready -> u_merge/u_output_skid/count[1]$_SDFF_PP0_  stages 11, clock 467.9 / 429.6 ps, largest BUFx2_ASAP7_75t_R 47.4 ps, input delay 720 ps
     10.50 ps  clk_core  qm_verdict_ready -> u_merge/u_output_skid/qm_verdict_valid$_SDFF_PP0_  stages 11, clock 467.9 / 429.7 ps, largest BUFx2_ASAP7_75t_R 47.4 ps, input delay 720 ps
     16.50 ps  clk_core  qm_dequeue_sequence[6] -> u_dequeue_route/port_sequence[6]$_DFF_P_  stages 12, clock 467.9 / 435.4 ps, largest BUFx2_ASAP7_75t_R 30.4 ps, input delay 720 ps
   func SS hold
     17.20 ps  clk_core  u_merge/arrival_valid[0]$_SDFF_PP0_ -> u_config_lookup/u_queue/g_entry[0].word[77]$_DFF_P_  stages 2, clock 412.5 / 464.9 ps, largest SDFHx1_ASAP7_75t_L 64.7 ps
     17.30 ps  clk_core  scan_in[1] -> u_counters/arrival_sanction[1]$_DFF_P_  stages 4, clock 400.9 / 465.0 ps, largest BUFx12f_ASAP7_75t_R 49.3 ps, input delay 0 ps
     18.00 ps  clk_core  u_counters/queue[0].u_fifo/read_index[0]$_SDFFE_PP0P_ -> u_counters/queue[0].u_fifo/g_entry[0].word[2]$_DFF_P_  stages 2, clock 402.9 / 464.7 ps, largest SDFHx1_ASAP7_75t_L 72.8 ps
     18.40 ps  clk_core  scan_in[2] -> u_counters/queue[1].u_fifo/g_entry[1].word[5]$_DFF_P_  stages 4, clock 400.9 / 464.6 ps, largest BUFx12f_ASAP7_75t_R 47.0 ps, input delay 0 ps
     19.80 ps  clk_core  u_ingress/port_entry[77]$_DFF_P_ -> u_ingress/skid[1].stored[54]$_DFF_P_  stages 2, clock 430.2 / 472.7 ps, largest SDFHx1_ASAP7_75t_L 56.6 ps
   func TT setup
    119.40 ps  clk_core  u_merge/u_output_skid/read_pointer$_SDFFE_PP0P_ -> qm_verdict[2]  stages 7, clock 380.3 / 352.0 ps, largest NAND2x1_ASAP7_75t_R 50.3 ps, output delay -720 ps
    121.90 ps  clk_core  u_merge/u_output_skid/read_pointer$_SDFFE_PP0P_ -> qm_verdict[18]  stages 7, clock 380.3 / 352.0 ps, largest NAND2x1_ASAP7_75t_L 47.1 ps, output delay -720 ps
    122.70 ps  clk_core  u_merge/u_output_skid/read_pointer$_SDFFE_PP0P_ -> qm_verdict[43]  stages 7, clock 380.3 / 352.0 ps, largest NAND2x1_ASAP7_75t_L 47.3 ps, output delay -720 ps
    123.60 ps  clk_core  u_merge/u_output_skid/read_pointer$_SDFFE_PP0P_ -> qm_verdict[28]  stages 7, clock 380.3 / 352.0 ps, largest SDFHx1_ASAP7_75t_L 47.0 ps, output delay -720 ps
    124.10 ps  clk_core  u_merge/u_output_skid/read_pointer$_SDFFE_PP0P_ -> qm_verdict[24]  stages 7, clock 380.3 / 352.0 ps, largest SDFHx1_ASAP7_75t_L 47.0 ps, output delay -720 ps
   func TT hold
      8.70 ps  clk_core  u_config_lookup/read_entry[121]$_DFF_P_ -> u_ingress/skid[1].stored[123]$_DFF_P_  stages 3, clock 316.3 / 362.0 ps, largest SDFHx1_ASAP7_75t_L 37.4 ps
     10.10 ps  clk_core  u_merge/arrival_valid[0]$_SDFF_PP0_ -> u_config_lookup/u_queue/g_entry[0].word[77]$_DFF_P_  stages 2, clock 317.1 / 352.1 ps, largest SDFHx1_ASAP7_75t_L 44.3 ps
     11.30 ps  clk_core  u_config_lookup/read_entry[123]$_DFF_P_ -> u_config_lookup/read_entry[120]$_DFF_P_  stages 2, clock 316.0 / 364.8 ps, largest SDFHx1_ASAP7_75t_L 40.5 ps
     11.70 ps  clk_core  u_config_lookup/read_entry[99]$_DFF_P_ -> u_config_lookup/u_queue/g_entry[0].word[99]$_DFF_P_  stages 3, clock 315.3 / 354.7 ps, largest SDFHx1_ASAP7_75t_L 39.3 ps
     12.20 ps  clk_core  u_config_lookup/read_entry[111]$_DFF_P_ -> u_ingress/skid[0].stored[119]$_DFF_P_  stages 3, clock 317.0 / 363.2 ps, largest SDFHx1_ASAP7_75t_L 39.3 ps
   func FF setup
    161.50 ps  clk_core  u_merge/u_output_skid/read_pointer$_SDFFE_PP0P_ -> qm_verdict[18]  stages 7, clock 315.8 / 288.7 ps, largest NAND2x1_ASAP7_75t_L 45.0 ps, output delay -720 ps
    161.70 ps  clk_core  u_merge/u_output_skid/read_pointer$_SDFFE_PP0P_ -> qm_verdict[2]  stages 7, clock 315.8 / 288.7 ps, largest NAND2x1_ASAP7_75t_R 45.4 ps, output delay -720 ps
    162.00 ps  clk_core  u_merge/u_output_skid/read_pointer$_SDFFE_PP0P_ -> qm_verdict[43]  stages 7, clock 315.8 / 288.7 ps, largest NAND2x1_ASAP7_75t_L 45.2 ps, output delay -720 ps
    162.80 ps  clk_core  u_merge/u_output_skid/read_pointer$_SDFFE_PP0P_ -> qm_verdict[28]  stages 7, clock 315.8 / 288.7 ps, largest NAND2x1_ASAP7_75t_L 44.7 ps, output delay -720 ps
    163.30 ps  clk_core  u_merge/u_output_skid/read_pointer$_SDFFE_PP0P_ -> qm_verdict[24]  stages 7, clock 315.8 / 288.7 ps, largest NAND2x1_ASAP7_75t_L 44.5 ps, output delay -720 ps
   func FF hold
      2.30 ps  clk_core  qm_dequeue_valid -> u_dequeue_route/port_valid$_SDFF_PP0_  stages 6, clock 250.2 / 306.2 ps, largest BUFx2_ASAP7_75t_L 21.8 ps, input delay 0 ps
      3.80 ps  clk_core  u_config_lookup/read_entry[121]$_DFF_P_ -> u_ingress/skid[1].stored[123]$_DFF_P_  stages 3, clock 262.0 / 296.6 ps, largest SDFHx1_ASAP7_75t_L 27.9 ps
      4.30 ps  clk_core  u_merge/queue[3].u_fifo/g_entry[0].word[1]$_DFF_P_ -> u_merge/arrival_data[250]$_DFF_P_  stages 2, clock 247.8 / 290.3 ps, largest SDFHx1_ASAP7_75t_R 46.4 ps
      4.50 ps  clk_core  u_merge/queue[2].u_fifo/g_entry[2].word[18]$_DFF_P_ -> u_counters/arrival_flow[42]$_DFF_P_  stages 5, clock 248.1 / 309.5 ps, largest SDFHx1_ASAP7_75t_L 29.7 ps
      4.50 ps  clk_core  u_config_lookup/read_entry[123]$_DFF_P_ -> u_config_lookup/read_entry[120]$_DFF_P_  stages 2, clock 261.7 / 301.3 ps, largest SDFHx1_ASAP7_75t_L 30.1 ps

``qps_top``, shift setup (the 10 ns scan clock):

.. code-block:: text

   shift SS setup
   4894.00 ps  clk_reg   u_register_port/hold_address[14]$_DFFE_PP_ -> scan_lockup_latch  stages 2, clock 88.6 / 80.5 ps
   5120.30 ps  clk_core  scan_lockup_latch -> u_counters/buffer[0].sanction_count[37]$_SDFFE_PN0P_  stages 2, clock 5094.0 / 393.9 ps
   7431.40 ps  clk_reg   scan_in[3] -> u_register_port/reg_read_data[8]$_SDFFE_PP0P_  stages 4, input delay 2000 ps
   7501.60 ps  clk_core  rst_core_n -> slice1_reset_n$_DFF_P_  stages 8, input delay 2000 ps
   7532.00 ps  clk_core  rst_core_n -> slice0_reset_n$_DFF_P_  stages 8, input delay 2000 ps
   shift TT setup and shift FF setup: the same lock-up latch paths, 4,913.1 and 4,925.2 ps and up

What limits each group at the top:

- Setup, slow: the port budget. The queue manager's ``qm_verdict_ready`` and ``qm_dequeue_*``
  inputs have 720 ps of the cycle by the specification, and behind them lie 11 and 12 cells to the
  skid buffer and the dequeue register, whose clocks arrive 33 to 39 ps before the port's reference
  register.
- Setup, typical and fast: the output budget of ``qm_verdict`` (720 ps) from the skid buffer's read
  pointer through seven cells.
- Hold, slow and typical: clock skew between the top's branches. The capture registers are clocked
  35 to 64 ps after their launch registers, and the ``scan_in`` inputs, with no input delay in
  ``func``, meet the same late capture clocks.
- Hold, fast: the port budget and clock skew together. The worst path starts at ``qm_dequeue_valid``,
  which has no minimum input delay, and its register is clocked 56 ps after the port's reference.
- Shift setup: the half-cycle paths through the scan lock-up latch between the register clock and
  the core clock, with 4.9 ns of slack.

Wire is not what limits any group: the largest load on a worst path is 36.9 fF, the ``qm_verdict``
output pins' nets.

Power
-----

Sign-off's power group of the release run, at the typical corner (0.70 V) in ``func`` on the
testbench's sustained workload (29.4 us of the slice's run and 39.8 us of the top's), with
parasitics extracted and without glitch power. VDD and VSS each carry the whole current of a level,
so each rail's current is the level's power over 0.70 V.

.. list-table::
   :header-rows: 1

   * - Level
     - Total
     - SRAMs
     - Clock network
     - Registers
     - Logic
     - Of which leakage
     - Current on VDD and on VSS
     - Pins annotated
   * - ``qps_slice``, one copy
     - 38.28 mW
     - 30.82 mW
     - 2.66 mW
     - 2.19 mW
     - 2.61 mW
     - 0.69 mW
     - 54.7 mA
     - 100% of 103,756
   * - ``qps_top``, its own cells and SRAMs
     - 24.05 mW
     - 17.10 mW
     - 3.03 mW
     - 2.08 mW
     - 1.83 mW
     - 0.29 mW
     - 34.4 mA
     - 100% of 83,221
   * - engine, the top and four slices
     - 177.16 mW
     - 140.38 mW
     - 13.67 mW
     - 10.85 mW
     - 12.27 mW
     - 3.05 mW
     - 253.1 mA
     -

The top's own row is its run's total less four times the slice's 38.28 mW, which its run counts
for each slice (``each qps_slice counts with the 38.28 mW of its own run``). Against
``slice-route-5`` and ``top-route-5`` the slice's clock network takes 0.12 mW more and its logic
0.02 mW more, and the top's clock network 0.28 mW less. Every figure is an estimate, because each
SRAM's power is its typical Liberty view plus the specification's analysis figure.

IR drop
-------

.. code-block:: text

   qps_slice  drop/VDD pass 0.39657 % (at most 0.5), 2.78 mV at hold_buffer/buffer/u_macro (8.919, 65.184)
   qps_slice  drop/VSS pass 0.368 % (at most 0.5), 2.58 mV at input98 (99.765, 66.42)
   qps_top    drop/VDD pass 2.0781 % (at most 2.5), 14.5 mV at u_slice3 (372.209, 73.136)
   qps_top    drop/VSS pass 2.0713 % (at most 2.5), 14.5 mV at u_slice0 (51.381, 211.376)

The slice is fed at its 200 VDD and 204 VSS pin shapes on M6, and the top at the 594 VDD and 450
VSS points under its bumps, with each slice drawing its current at its M6 pins. The drops of the
two levels add to 2.47% on VDD and 2.44% on VSS against the 3% limit. Both are estimates for the
same reason as the power.

Not run
-------

The release runs do not rebuild, so no stage of this release was run again at 49d368c. The clock
report and the routed pictures are those of ``route-10``, which is this build.
