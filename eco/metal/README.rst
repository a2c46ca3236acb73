Release 1.4 sources
===================

Release 1.4 adds the clear of the decode statistics: a write to ``CODEWORDS``
clears the four counters, and ``REVISION`` reads 0x0000_0104. The interface
description specifies it (section Clearing the counters). The change is made
as a metal-only ECO on the routed base of release 1.3, whose RTL is release
1.1's, so its sources are patches on release 1.1's patched copy.

====================== ==============================================================
Patch                  Contents
====================== ==============================================================
``rtl.patch``          the clear in the register file and the new ``REVISION`` value
``bench.patch``        the testbench's checks of the clear and of ``REVISION``
``model.patch``        the reference model's counters with the clear, and their unit
                       tests
``generator.patch``    the case generator, which writes each codeword's decode cycles
``cases.patch``        the regenerated case files, with the new ``NAME.count.hex``
====================== ==============================================================

``make metal-source`` copies release 1.1's patched copy (``build/eco/src``) into
``build/metal/src`` and applies these patches in name order, without fuzz.
Release 1.1's own patches in ``eco/`` stay as they are. ``make metal-design``
then writes ``build/metal/design.json`` for the copy at the grade's 833 ps.

The case files of ``cases.patch`` were written by the copy's own generator
(``python3 scripts/gen_cases.py`` in ``build/metal/src``). Only the new count
files and the case README differ from release 1.1's cases.

Targets
-------

========================== ================================================================
Target                     Result
========================== ================================================================
``metal-source``           the patched copy in ``build/metal/src``
``metal-design``           its design description at 833 ps
``metal-test-model``       the unit tests of the copy's model, generators and cases
``metal-bench``            every run of the patched bench at 833 ps and at 1.0 ns
``metal-function-signoff`` the lock, design and bench checks of ``signoff/lastovo_metal.toml``
``metal-line-mutants``     a mutant of every line that ``rtl.patch`` adds or changes, each of
                           which some run of the bench must catch
========================== ================================================================

``metal-line-mutants`` runs ``scripts/line_mutants.py`` on the copy. It makes
the clear stuck at 0 and at 1, inverts each bit of the address that the clear
compares, turns the OR into the counters' reset into an AND, and inverts each
bit of ``REVISION`` that the patch changes. Each mutant is built in its own
copy under ``build/metal/line_mutants`` and runs ``registers``,
``port_reset`` and ``first_cycle`` first, then the other runs until one
fails. The unchanged copy must pass every run. The script ends with
``LINE MUTANTS PASS`` only when every mutant is caught, and it fails on a
survivor, a mutant that changes nothing, or a build or run error. The
mutants' benches are compiled without optimization (``--quick-build``),
because an optimized build takes about ten times as long and a mutant needs
only a few runs.
