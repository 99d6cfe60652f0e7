R11 Slice readback over two cycles, reset tree found again
=========================================================

R10 missed setup by 1.09 ns on the register file's slice readback and
recovery by 0.76 ns on the clk_evt reset. R11 took both on.

Slice readback
--------------

The worst setup path of R10 ran from u_regfile.slice_select (south-west,
x 323, y 256 um) up to the read registers of slice 7 at the top of the die
(y 1988) and back to u_regfile.slice_read (y 302), about 4 mm of wire and
25 buffers in one cycle::

    u_regfile.slice_select[1]/CLK       4.574
    rebuffer86320/Y   (891, 1983)       8.677
    _07943_/Y a22oi   (1259, 1988)      9.472
    u_regfile.slice_read[13]/D         13.805   slack -1.091

The access sequence writes slice_select in step 0 and takes slice_read into
the acknowledge in step 7, so the path has six cycles in the design. It is
now timed over two (constraints/multicycle.tcl), and the register file
asserts that the select holds for the two cycles before the acknowledge.
The assertion was seen to fail on a copy of the RTL that moves the select in
step 5 (every bench run that reads a slice failed on it), and that copy
stands as the fault tests/faults/slice_select_late.patch.

Reset tree
----------

The reset tree script of R06 followed plain buffers back from the reset
pins to find the root. Repair at the floorplan had meanwhile split the clk_evt
reset over inverter pairs, so no root reached the 1,000 pins that start a
tree, no tree was built, and the resizer chained 35 buffers from the
synchronizer to the channel band. R11 finds the root through inverters and
keeps the parity of each pin. The tree was built (14,901 pins), but repair
after placement and at global route removed and rebuilt its buffers into
chains again: the worst reset path in the layout constraints wandered from
the synchronizer in the south-east corner up to y 1969 and back west and
south to the register file, 7.8 ns of buffers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (ss, extracted)
     - R10
     - R11
   * - Worst setup, functional mode
     - -1.09 ns (slice readback)
     - -1.17 ns (orderer log write data)
   * - Failing endpoints, functional mode
     - 25
     - 138 (TNS -45.8 ns)
   * - Worst slack in the layout constraints
     - -1.69 ns
     - -1.52 ns (test-mode reset bypass)
   * - clk_evt insertion (own check)
     - 4.581 ns
     - 4.633 ns

The readback left the list of failing paths. The next fix holds the reset
tree's buffers against repair (R12).
