Metal-only ECO trial: the cut-short flag and the output loads from spare cells
==============================================================================

``make eco-metal`` put the cut-short flag (CLIP_COUNT[28]) and the output
loads' change into release 1.1's clipped-pixel database by rewiring spare
cells. The start stage copied the database that ``make eco-clip`` rebuilds and
checked its DEF against release 1.1's SHA-256 (``f29f1527...``): it matched.
The changed RTL's synthesis with the updated kit has 18,975 cells. The runs
were made at 4 to 8 threads on the trial commits that precede the one that
adds this record; the trial does not close, so release 1.2 was not built.

Routing the touched nets alone
------------------------------

The rewiring joins 41 spare cells of nine groups, moves two clock leaves and
four taps of the counter, splices the four spare flops into the chains (1506,
1505, 1505 and 1507 flops) and lists 83 nets that it cut, joined or created.
The router then holds every other net as a special net. Sign-off's
equivalence, structure, crossing and frozen checks on the final DEF:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   frozen: ports, pins, pin_order, outline, base_layers, layer/via4, layer/met5: 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 83

The 83 rerouted nets are exactly the list (``eco/metal/net_diff.py`` against
the start DEF: "83 nets changed, pass, only allowed nets changed"). The
layers that changed are li1 (the landing pads of mcon vias), mcon, met1 to
met4 and via to via3; via4 and met5 are unchanged. Release 1.1's ECO had
rerouted 1,589 nets beside its changed ones.

Three things had to change before the route closed:

- With every other net held, global routing counts one free track between
  the SRAM beside ``spare_g07`` and the die's edge and stops (GRT-0116). It
  now ends over capacity, and the detailed router found room there.
- Read data bit 28 runs about 530 um into one flop input. On met4 its side
  area ratio was 5,744 against 2,778 (with the driver's diffusion), with no
  layer above to jump to. It is now driven by a ``nand2_2`` and routed first
  on met1 and met2 (3,030 against 4,219).
- The first spare map used outputs that the router cannot reach: ``make
  metal-access-probe`` found 24 outputs in 11 groups with no access point
  (the specification, section Spare cells), among them seven of
  ``spare_g07``. The map now uses only reachable outputs.

Timing and limits
-----------------

The final timing stage stops on the trial layout:

.. code-block:: text

   eco_timing: final func ss_100C_1v60 setup WNS -0.142 ns TNS -0.142 ns, hold WNS 0.352 ns TNS 0.000 ns
   eco_timing: final func ss_100C_1v60 limits missed: slew 87, capacitance 13, fanout 0
   eco_timing: final func tt_025C_1v80 limits missed: slew 9, capacitance 4, fanout 0
   eco_timing: final func ff_n40C_1v95 setup WNS 2.791 ns TNS 0.000 ns, hold WNS 0.047 ns TNS 0.000 ns
   eco_timing: final func ff_n40C_1v95 limits missed: slew 2, capacitance 1, fanout 0

The misses are on the flag's hops between groups. Their Manhattan spans are
500 to 600 um, but with every other net held they route 1.6 to 2.1 mm:

================================ ========= ======== ==========
net (driver)                     routed um load pF   slew at ss
================================ ========= ======== ==========
``metal_status_primed_n``        2,066     0.51     4.16 ns
(``spare_g07_nand2_2``)
``metal_partial_status``         1,757     0.43     3.01 ns
(``spare_g16_inv_2``)
``metal_read_data_28``           1,705     0.37     3.31 ns
(``spare_g21_nand2_2``)
``eco_clip_00966_``, status copy 1,791     0.50     2.07 ns
load enable (start ``inv_4``)
================================ ========= ======== ==========

The setup miss is the path from the pixel reset through the captured flag's
two hops to holding register bit 43. The APB inputs of the copy
(``status_primed`` and the copy's load enable) and its read data have to
leave the channel south of the SRAMs, because the only spare group there,
``spare_g07``, has its flop's output shut in. No spare group holds an APB-clock
flop or a gate of drive 2 within reach of the read data register, so the
change stops here, as the specification's rules for this ECO require.

Output loads
------------

Three attempts, each judged on routed layouts:

#. The first stage of 27 port paths (a delay or hold buffer) as the
   counter's tap, taken off the port path, with ``spare_g05`` isolating seven
   bits (estimated 32 of 40 ports within the bound). It did not route: 48 to
   63 router violations among the counter's nand4 gates with every other net
   held, in three runs.
#. The same without ``spare_g05``: 48 router violations.
#. Two clock leaves of the counter moved to a branch without output
   registers, and the taps of ``out_valid``, ``out_frame_end``,
   ``out_red[2]`` and ``out_red[5]`` moved to stronger nets of the same
   value. It routed clean; its views (``make views-metal`` on the trial
   layout, then ``eco/metal/port_table.py``) give 39 ports over the bound at
   ss, none later than release 1.1 at tt and ff.

The table below is written by ``eco/metal/port_table.py`` (clock-to-output in
ns, the latest arc at the first load and slew of each table; 1.0 is release
1.0's kit-update views, 1.1 the views of record r25, 1.2 the trial):

   =============== ====== ====== ====== ====== ====== ====== ====== ====== ======
   port            ss 1.0 ss 1.1 ss 1.2 tt 1.0 tt 1.1 tt 1.2 ff 1.0 ff 1.1 ff 1.2
   =============== ====== ====== ====== ====== ====== ====== ====== ====== ======
   out_blue[0]     3.971  4.358  4.287  2.140  2.341  2.303  1.390  1.513  1.480 
   out_blue[1]     3.856  4.379  4.321  2.080  2.351  2.322  1.353  1.520  1.491 
   out_blue[2]     3.796  4.202  4.129  2.048  2.256  2.218  1.332  1.460  1.427 
   out_blue[3]     4.595  5.179  5.106  2.523  2.823  2.786  1.649  1.834  1.801 
   out_blue[4]     4.076  4.658  4.595  2.189  2.486  2.452  1.422  1.605  1.574 
   out_blue[5]     3.887  4.362  4.288  2.094  2.340  2.302  1.362  1.513  1.480 
   out_blue[6]     3.861  4.274  4.202  2.078  2.293  2.256  1.350  1.481  1.448 
   out_blue[7]     3.944  4.431  4.360  2.127  2.381  2.344  1.381  1.536  1.503 
   out_blue[8]     3.911  4.492  4.420  2.110  2.401  2.363  1.371  1.549  1.516 
   out_blue[9]     3.803  4.370  4.313  2.048  2.335  2.307  1.332  1.506  1.478 
   out_blue[10]    3.924  4.457  4.399  2.116  2.385  2.356  1.375  1.540  1.511 
   out_blue[11]    3.804  4.314  4.242  2.049  2.307  2.269  1.332  1.489  1.456 
   out_frame_end   4.664  5.175  5.025  2.448  2.696  2.627  1.555  1.696  1.648 
   out_frame_start 5.125  5.283  5.247  2.696  2.770  2.752  1.710  1.749  1.739 
   out_green[0]    4.571  5.407  5.334  2.502  2.927  2.889  1.634  1.891  1.859 
   out_green[1]    4.669  5.472  5.399  2.558  2.964  2.927  1.665  1.914  1.881 
   out_green[2]    4.577  5.406  5.353  2.510  2.931  2.906  1.643  1.900  1.874 
   out_green[3]    4.582  5.360  5.286  2.510  2.899  2.861  1.638  1.879  1.846 
   out_green[4]    3.877  4.575  4.502  2.091  2.435  2.397  1.358  1.569  1.536 
   out_green[5]    4.483  5.240  5.169  2.457  2.840  2.803  1.608  1.843  1.811 
   out_green[6]    4.534  5.267  5.193  2.484  2.855  2.817  1.625  1.853  1.820 
   out_green[7]    4.577  5.390  5.325  2.511  2.926  2.893  1.641  1.896  1.865 
   out_green[8]    3.751  4.361  4.295  2.019  2.335  2.301  1.317  1.507  1.477 
   out_green[9]    4.497  5.106  5.036  2.464  2.779  2.743  1.611  1.803  1.772 
   out_green[10]   3.745  4.350  4.281  2.017  2.329  2.293  1.316  1.505  1.474 
   out_green[11]   4.614  5.119  5.046  2.529  2.791  2.754  1.652  1.813  1.780 
   out_line_end    4.670  4.731  4.707  2.454  2.480  2.467  1.577  1.590  1.583 
   out_red[0]      4.507  5.334  5.262  2.473  2.892  2.856  1.619  1.876  1.844 
   out_red[1]      4.654  5.466  5.394  2.550  2.963  2.926  1.663  1.911  1.879 
   out_red[2]      4.405  5.128  4.533  2.417  2.791  2.488  1.583  1.819  1.623 
   out_red[3]      4.522  5.324  5.250  2.478  2.888  2.850  1.621  1.873  1.840 
   out_red[4]      3.730  4.442  4.371  2.010  2.369  2.332  1.312  1.528  1.495 
   out_red[5]      3.946  4.209  4.213  2.109  2.240  2.235  1.355  1.439  1.425 
   out_red[6]      3.732  4.524  4.452  2.011  2.410  2.373  1.313  1.554  1.521 
   out_red[7]      4.700  5.469  5.396  2.578  2.967  2.929  1.683  1.920  1.888 
   out_red[8]      3.739  4.307  4.238  2.015  2.311  2.276  1.315  1.495  1.463 
   out_red[9]      3.729  4.293  4.223  2.009  2.302  2.266  1.311  1.489  1.458 
   out_red[10]     3.745  4.353  4.285  2.017  2.329  2.295  1.316  1.506  1.475 
   out_red[11]     3.858  4.362  4.292  2.075  2.335  2.299  1.348  1.507  1.475 
   out_valid       4.911  5.496  5.091  2.586  2.883  2.666  1.654  1.817  1.689 
   =============== ====== ====== ====== ====== ====== ====== ====== ====== ======

What was not run
----------------

Sign-off as a whole, the bench on the gate netlist, the scan shift and
four-state checks of the trial netlist, DRC and LVS of its GDS, power and IR
drop. The layout misses its limits, so these would not decide anything.
