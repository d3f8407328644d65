Capture procedures of the test view on the final netlist (stil-sim-1)
=====================================================================

The test view ``hermippe_demod.stil`` of the signed-off layout (``full-6``)
was simulated on the netlist of its database, ``eco/6_final.odb``, with its
own procedures::

  bash scripts/run_stil_sim.sh --odb $ECO/6_final.odb --stil $VIEWS/hermippe_demod.stil

One pattern per domain ran ``test_setup``, a load of pseudo-random data
(seed 1) into all ten chains, ``capture_dsp``, ``capture_fec`` or
``capture_ring`` with pseudo-random data inputs, and an unload. The
expected response of the captured chains came from a separate run that
deposits the same load into the flops through a forced ``SCD`` and pulses
the controller output twice from the testbench. Both runs fill the arrays
and output registers of the eight SRAM models at time 0 with the same
pseudo-random data (2,048 words and 12 output registers, seed 1). The whole
invocation took 145 s on 4 threads, of which 48 s for the three patterns
(about 34 us of simulated time each) and the rest for the failing runs
below.

Result
------

Every controller gave its tree two pulses at the functional period on the
fourth and fifth rising edge of its clock after the fall of ``scan_en``, and
no other tree moved. The dsp pattern passed 66 checks, fec and ring 59
each, and none failed::

  dsp: dsp tree pulses at 17590.982 and 17598.500 ns, 7.518 ns apart, high 3.759 and 3.759 ns, on rising edges 4 and 5 of clk_dsp after scan_en falls at 17566.548 ns
  fec: fec tree pulses at 17595.774 and 17605.774 ns, 10.000 ns apart, high 5.000 and 5.000 ns, on rising edges 4 and 5 of clk_fec after scan_en falls at 17563.274 ns
  ring: ring tree pulses at 17693.274 and 17733.274 ns, 40.000 ns apart, high 20.000 and 20.000 ns, on rising edges 4 and 5 of clk_ring after scan_en falls at 17563.274 ns

======= ==================================== ===================================== ===============
pattern flops without a gate, pulses          flops behind a functional gate, pulses other domains
======= ==================================== ===================================== ===============
dsp     2,227 with 2                          311 with 0, 237 with 1                585 with 0
fec     381 with 2                            16 with 0                             2,963 with 0
ring    71 with 2                             63 with 0, 54 with 2                  3,172 with 0
======= ==================================== ===================================== ===============

Unloaded bits compared, per chain (no mismatch in any)::

  pattern chain   domain length role    compared wrong excluded
  dsp     chain0  dsp       346 capture      346     0        0
  dsp     chain1  dsp       347 capture      347     0        0
  dsp     chain2  dsp       347 capture      347     0        0
  dsp     chain3  dsp       347 capture      347     0        0
  dsp     chain4  dsp       347 capture      347     0        0
  dsp     chain5  dsp       347 capture      347     0        0
  dsp     chain6  dsp       347 capture      347     0        0
  dsp     chain7  dsp       347 capture      347     0        0
  dsp     chain8  fec       397 hold         397     0        0
  dsp     chain9  ring      188 hold         188     0        0
  fec     chain0  dsp       346 hold         346     0        0
  fec     chain1  dsp       347 hold         347     0        0
  fec     chain2  dsp       347 hold         347     0        0
  fec     chain3  dsp       347 hold         347     0        0
  fec     chain4  dsp       347 hold         347     0        0
  fec     chain5  dsp       347 hold         347     0        0
  fec     chain6  dsp       347 hold         347     0        0
  fec     chain7  dsp       347 hold         347     0        0
  fec     chain8  fec       397 capture      397     0        0
  fec     chain9  ring      188 hold         188     0        0
  ring    chain0  dsp       346 hold         346     0        0
  ring    chain1  dsp       347 hold         347     0        0
  ring    chain2  dsp       347 hold         347     0        0
  ring    chain3  dsp       347 hold         347     0        0
  ring    chain4  dsp       347 hold         347     0        0
  ring    chain5  dsp       347 hold         347     0        0
  ring    chain6  dsp       347 hold         347     0        0
  ring    chain7  dsp       347 hold         347     0        0
  ring    chain8  fec       397 hold         397     0        0
  ring    chain9  ring      188 capture      188     0        0

  unloaded bits compared 10080, excluded as predicted unknown 0

Every unloaded bit was compared. This includes the 279 flops that take
SRAM data (151 in ``u_dsp/u_estimator/u_correlator`` and 128 in
``u_fec_reader``), which the prediction leaves unknown when the SRAMs hold
no data.

The STIL-driven run changes one SRAM word before the capture. In
``test_setup`` the dsp tree runs with ``scan_en`` low after the reset, and
the logic writes zero into word 0 of ``xbank0/u_mem``. The load does not
touch the SRAMs, because every macro enable is gated with ``scan_en``. The
prediction records the words that it reads or writes while it pulses the
captured tree, and none of them is the changed one::

  dsp: 1 SRAM words changed before the capture (xbank0/u_mem word 0 now 0000000000000000), 6 words accessed in the capture, 0 of them changed
  fec: 1 SRAM words changed before the capture (xbank0/u_mem word 0 now 0000000000000000), 2 words accessed in the capture, 0 of them changed
  ring: 1 SRAM words changed before the capture (xbank0/u_mem word 0 now 0000000000000000), 0 words accessed in the capture, 0 of them changed

All 12 output registers still held their fill at the end of the load.

Both parts of the fill are needed. With the arrays filled and the output
registers left unknown, 201 of the 279 bits stayed unknown in the
prediction (137 in the correlator, 64 in ``fec_reader``). A trace of the
data cones in the netlist ends at the macro outputs:

============ ======= ==================================================================
block        unknown cone of the flop data input
============ ======= ==================================================================
correlator        70 ``A_DOUT`` of ``xbank1/u_mem`` (56) or ``ybank1/u_mem`` (14)
correlator        67 no SRAM pin, but other flops of this table
fec_reader        64 ``B_DOUT`` of ``fbuf0/u_mem`` (32) or ``fbuf3/u_mem`` (32)
============ ======= ==================================================================

The macro drives ``DOUT`` from an output register that only a read
updates, and no read takes place between time 0 and the first capture
pulse, so that pulse samples the register as it was left. The other 78
bits became known with the array fill alone. With the output registers
kept and the array contents changed, 72 bits of the dsp prediction and 72
of the fec prediction changed.

Failing procedures
------------------

The script writes four altered copies of the file with ``sed`` and runs the
dsp pattern on each. A fifth run takes the prediction from another SRAM
fill (seed 2) than the STIL-driven run. All five failed, and the run exits
with status 0 only because they did:

================================ ==================================================================================
copy                             first messages
================================ ==================================================================================
``scan_en`` rises before pulse 2 ``dsp tree got 1 pulses (1 falling edges) in capture_dsp, not 2``, 2,227 flops with 1 pulse, 84 to 138 unloaded bits wrong per dsp chain
(``Loop 3`` after the fall)
second fall of ``scan_en``       ``scan_en falls 2 times in capture_dsp, once expected``, ``dsp tree got 4 pulses (4 falling edges) in capture_dsp, not 2``
``test_occ_sel`` = 10            ``dsp tree got 0 pulses (0 falling edges) in capture_dsp, not 2``, 2,227 flops with 0 pulses
``clk_fec`` pulsed in table dsp  ``STIL error: capture_dsp: waveform character P of clk_fec not in WaveformTable dsp``
prediction from another fill     ``chain4: 25 of 347 unloaded bits differ from the prediction``, 73 bits wrong in chains 0 to 4, 10 failed checks
================================ ==================================================================================

A missing database or STIL file stops the script with status 1 before any
simulation, and a truncated file stops the reader with ``unbalanced braces
in the STIL file``. A fill file cut to 100 words stops the testbench with
``word 100 of xbank0/u_mem not filled``. The SRAM checks were also fed
altered result files once each and failed: an accessed word that was
changed before the capture, a changed output register, an access with an
unknown address, and a missing summary line or access list.

Not checked
-----------

The SRAM output registers start from the fill in both runs. On a tester
they hold whatever the last read left (in ``test_setup`` or the previous
pattern's capture), so the 201 bits above depend on the pattern sequence,
and a test program must either predict them from that sequence or mask
them. The fill is pseudo-random and is not a content that the logic could
have written. The data outputs are not strobed in the capture procedures
(the pattern gives X). The prediction uses the same netlist and cell models,
so a fault of the logic itself is common to both runs. It checks the procedures, the controllers, the clock trees and
the shift around the capture. Only one seed was run. The simulation has zero
cell delay apart from the 0.1 ns flop wrappers, so timing of the capture
pulses is left to the timing analysis of the capture mode. The STIL reader
supports the subset that the generator writes (no ``PatternBurst``, ``%``
data or ``Breakpoint``). No defect was found in ``scripts/write_test_view.tcl``.
