Insertion delay: gate copies held at the trunk
==============================================

The routed layout of r06 has 3.78 ns of pixel-clock insertion delay at the
slow corner against 3.5 ns, while the tree step estimated 3.28 ns. This run
looked for the cause and tried one fix, on a copy of the flow. It was not
taken into the project.

Cause
-----

Timing the final layout once with the tree step's wire estimate and once with
the kit's max extraction showed the trunk wires 1.3 to 1.7 times heavier when
extracted, about 0.21 fF/um on met3 and met4 against the 0.148 fF/um the
platform assumes for met4. Of the 0.49 ns between estimate and extraction,
0.38 ns builds up before the first clock gate. The latest sink is 12 levels
deep and passes two gates in series, the copy of the pipeline gate and the
pyramid's coarse gate, which the tree builder had moved to the middle of the
die; balancing cells on that branch grow more under extraction than the trunk.

::

  net clkbuf_5_0__f_pix_clk (clkbuf_16, 1131 um on met3/met4)
    estimated wire 0.181 pF, extracted 0.258 pF; stage 0.440 -> 0.539 ns

Change tried
------------

The copies of the pipeline gate were placed at the gate and held beside the
trunk, and every clock cell that drives an SRAM clock pin was raised to 8x.

======================================= =========== ===========
figure                                  r06         this run
======================================= =========== ===========
tree step estimate                      3.276 ns    3.107 ns
insertion at ss                         3.783 ns    3.716 ns
mean arrival at ss                      3.546 ns    3.321 ns
skew at ss                              0.388 ns    0.617 ns
largest clock pin slew at tt            127.3 ps    144.6 ps
setup, worst                            +0.100 ns   +0.212 ns
hold, worst                             +0.026 ns   +0.101 ns
======================================= =========== ===========

The insertion delay fell by 67 ps, not enough, and the skew rose over the
0.6 ns limit: the copy of the row-sum gate now stood at the trunk, 980 um from
the gate it feeds, on one inv_12 driving 2842 um of wire with 0.88 ns of slew.
Letting the tree builder see the extracted wire capacitance built a later
tree (3.82 ns at the tree step), and other buffer distances, slew and skew
bounds and cluster sizes were worse or broke the clock pin slew limit.

Not checked: DRC, LVS and the whole sign-off of this layout.

Next
----

Buffer the long nets between the held gate copies and the gates they feed,
or keep the far copies beside their own gates, and give the tree step wire
values taken from the kit's extraction of the trunk layers.
