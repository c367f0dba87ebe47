Alewife-RDC verification
========================

The testbench drives ``alewife_rdc`` from test cases that the reference model
writes, and compares every detector output and both AFE codes with the model,
cycle by cycle. Directed tests in the testbench cover what the model does not
describe cycle by cycle: the resets, the AHB protocol and the crossing.

Test-case files
---------------

``model/gen_cases.py`` writes each case into ``tests/cases/`` as three files read
with ``$readmemh``. Every file begins with a comment line that names its
generator. A case starts from reset, so a case that enables the tables preloads
every entry first.

``NAME.script.hex`` holds one 64-bit word per line: the operation in bits 63:60,
the 16-bit AHB address in bits 47:32 (bits 59:48 are 0) and the argument in bits
31:0.

== ========== ======================================================================
op name       action
== ========== ======================================================================
1  WRITE      AHB write of the argument, which must end with OKAY
2  READ       AHB read, which must end with OKAY and return exactly the argument
3  WRITE_ERR  AHB write of the argument, which must end with ERROR
4  READ_ERR   AHB read, which must end with ERROR
5  STREAM     drive the next N stimulus words, one per ``clk`` cycle, then hold
              ``afe_valid`` low for 24 cycles; every ``det_valid`` cycle is compared
              in order with the next expected word
6  IDLE       hold ``afe_valid`` low for N cycles
0  END
== ========== ======================================================================

AHB operations happen only while ``afe_valid`` is low and the pipeline has
drained, so their exact cycle does not change the state they see.

``NAME.stim.hex`` holds one word per ``clk`` cycle of all STREAM operations in
order: 28 bits, ``{3'b0, afe_valid, afe_sample[23:0]}``.

``NAME.expect.hex`` holds one word per ``det_valid`` cycle, in order: 64 bits,
``{6'b0, det_bit[3:0], det_sample[39:0], afe_vga_code[7:0], afe_offset_code[5:0]}``,
with the codes as they are on the ports in the same cycle as ``det_valid``.

Cases
-----

Every case stays under about 30,000 stream cycles, because all testbench runs
together must finish in 40 seconds.

=============== ==================================================================
case            contents
=============== ==================================================================
``workload``    sustained workload at the nominal rate (0 ppm, ``afe_valid`` high
                every cycle, no slip), PR channel with ISI, transition shift,
                thermal asymmetry, noise, gain and offset error, tables preloaded
                and enabled, all loops on
``tables``      preload of all 16 tables, read-back of every word, a stream that
                hits one entry in every cycle (forwarding at ``c+8`` and ``c+10``),
                then ``table_en`` cleared and every entry read back
``noinit``      streaming from reset with ``table_en`` at 0 and no preload
``slip``        positive frequency offset over several slips, ``afe_valid`` gaps
                with a slip inside one, then a rate below the data rate that sets
                ``slow_clock``, which is read, cleared and read again
``target``      timing loop with the target ``g = [1 3 2]`` from an initial phase
                error, locked at the end
``longrun``     long workload with noise and all loops on; phase, codes and the
                held FIR taps stay bounded
``freeze``      freeze bits, host overrides of every loop, mask, step and
                threshold changes, with read-backs
``latency_gain`` the loop-latency stimulus with the timing loop's gain on
``latency_zero`` the same stimulus with ``tl_kp = tl_ki = 0``
=============== ==================================================================
