r14: make signoff of both releases
==================================

``make signoff`` in a fresh clone of commit dc3a3c7 beside the lock, with
``build`` linked to an empty folder, rebuilt the 1.0 layout, the ECO and the
views of both releases, and ran both whole sign-off runs and the project's
own checks on both layouts. It took 53 minutes and exited 0, with the
checkout left unmodified. It is the first whole run of the release 1.0
configuration since its settings moved into ``signoff/lastovo_common.toml``.

.. code-block:: text

    SIGNOFF PASS lastovo: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lastovo_eco: 31 passed; not applicable: antenna, levels, faults

Every own check passed on both layouts: the floorplan, slice and SLVT checks
(1.3% of 54,282 and of 54,819 cells), the scan shift of eight chains (1,777
to 1,778 flops for release 1.0, 1,788 to 1,789 for release 1.1) and the
reset check of both RTL versions and netlists. The figures equal those of
r10 and r12.

The sign-off command's runs leave the clock gate rule unchecked, as in every
earlier run.
