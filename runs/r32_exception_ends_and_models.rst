r32: release 1.4's excepted endpoints, its model shift and its line mutants
===========================================================================

Three open items of release 1.4 were taken up in the working tree, on the
layouts of releases 1.3 and 1.4 built there with the flow's seed (final DEFs
046ee125304e and b03fb2a349fe, as in runs r26 to r31).

Excepted endpoints
------------------

Sign-off recorded 488 excepted endpoints for release 1.3 and 1,000 for
release 1.4, with the same 34 exceptions. ``make metal-exception-ends`` runs
``flow/exception_ends.tcl`` on both final databases, once with each mode's
constraints. For every ``set_max_delay`` and ``set_false_path`` line it
counts the endpoints that the line's ``-from`` list reaches through the
netlist and that lie in its ``-to`` list, and lists them in
``build/metal/exception_ends/``:

.. code-block:: text

    release 1.3: exception ends: lastovo_1200_func.sdc, 18 path exceptions, 244 endpoints in all
    release 1.3: exception ends: lastovo_1200_shift.sdc, 14 path exceptions, 242 endpoints in all
    release 1.4: exception ends: lastovo_1200_func.sdc, 18 path exceptions, 500 endpoints in all
    release 1.4: exception ends: lastovo_1200_shift.sdc, 14 path exceptions, 498 endpoints in all

The whole rise is in the pair of lines (a ``set_max_delay`` and a hold
``set_false_path``) from the register port's held write enable, address and
data to ``clk``, in each mode: 84 endpoints a line in release 1.3 and 212 in
release 1.4. The 128 new ones are the ``D`` pins of the four counters that a
write to ``CODEWORDS`` now clears (``codewords``, ``failures``,
``iteration_total`` and ``cycle_total``, 32 bits each), which the clear's
decode of the held address and write enable now reaches. Four lines of 128
endpoints each make the 512 of the rise. The pair's written reason holds for
the clear as for the configuration writes: the held write enable and address
stay still from before the request until the acknowledge, and ``clk`` reads
them two synchronizer stages later.

The script's sums, 486 and 998, are two below sign-off's figures in both
releases. The two lines from ``clk`` to the scan inputs of ``reg_clk``
registers count no endpoint here, since the only such path passes a scan
lockup latch and the netlist walk does not go through a latch from D to Q.

The script stops on an exception that it can't read: with a line added to a
copy of the constraints whose ``-from`` list matched no cell, it ended with
``line 122 of bad_func.sdc has an empty -from or -to list``.

The models' shift
-----------------

Release 1.4's models moved by up to 9.2 ps against release 1.3's (``clk``'s
longest latency), though the router's final timing of the two layouts is
equal. The cause is the database that the views are written from, not the
change:

- Release 1.4's database is read back from the spliced DEF with the cells'
  and macros' LEFs, and release 1.3's is the flow's own.
- Release 1.3's own final DEF, read back the same way, gives a model whose
  longest latency is 8.8 ps above release 1.3's committed model at SS, and
  whose stream input hold and setup move by +6.5 and -5.5 ps, as release
  1.4's do.
- The extraction of that read-back database has the same total wire
  capacitance as the flow's database (175.711 pF), but splits the wires into
  more parasitic nodes (a SPEF of 140.8 MB against 126.4 MB). Against the
  read-back copy of release 1.3, release 1.4's extraction differs in 1,034
  nets, the ECO's and their neighbours, and in 31 clock nets by at most
  0.19 fF.
- Timed with the views' parasitics at SS, the mean clock arrival of the
  ``clk`` registers is 331.6 ps on release 1.3's database and 338.3 ps on its
  read-back copy. Sign-off's own extraction gave 315.2 ps for release 1.3
  (run r30).

So release 1.4's models describe the same layout as release 1.3's, extracted
with finer wire segments, and are up to 9.2 ps more pessimistic on clock
latency. Which of the two is nearer to sign-off's timing was not measured
beyond the mean arrival above.

Release 1.4's final reports and views now read release 1.3's settings with
the SRAM views marked as macros, as release 1.3's own flow does (run r25).
With the kit's views the constraints chose the port reference from a set that
held the SRAM clock pins. The views built with the marked views are
byte-equal to those built before (both models, the abstract, the netlist and
the models' constraints), and the final report is unchanged (setup +21.6 ps,
hold +5.3 ps at the fast corner); only the views' own port report moved, as
its input delays follow the reference.

Line mutants of the clear
-------------------------

All 13 mutants of the RTL patch's own lines died in the first run that
judged them, ``registers``, so the reset and first-access checks of the clear
were not shown to catch any. ``scripts/line_mutants.py --matrix``, now the
default of ``make metal-line-mutants``, runs each of the clear's four runs on
every mutant and reports which caught it (12 minutes, three mutants at a
time):

=============== ============== ==================================================
Run             Mutants caught Not caught
=============== ============== ==================================================
``registers``   13 of 13
``port_reset``  11 of 13       the two of ``REVISION_VALUE``
``first_cycle`` 11 of 13       the two of ``REVISION_VALUE``
``core_reset``  4 of 13        the eight of the decoded address and ``clear``
                               stuck at 0
=============== ============== ==================================================

Each of the clear's runs thus catches mutants of the clear's lines. The
``REVISION`` value is checked only by ``registers`` and ``core_reset``, and
``core_reset`` does not catch a clear that is missing or decoded at another
address.
The check's pass and fail rule is unchanged (every mutant caught by some run,
the unmutated copy passing every run); the matrix mode was not run on a
weakened bench.
