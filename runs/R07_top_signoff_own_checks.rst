..
   ----------------------------------------------------------------------------
   R07_top_signoff_own_checks.rst : top sign-off run and the own checks
   ----------------------------------------------------------------------------

========================================
R07 Top sign-off run and the own checks
========================================

The top of R06 was rebuilt by ``make route-top gds-top``, which gave the
same routed DEF (its SHA-256 begins ``34dd9daa``), and the sign-off command
was started on it in full with ``--record``. The own checks ran on the
final netlists and parasitics of both levels.

1 Sign-off command on the top
=============================

The checks that had ended when this record was written are listed in the
following table. Slack, parasitics, DRC, IR drop and power were still
running, so the run has no verdict yet; the timing sessions of the SS
corner and DRC over its windows took most of the time.

===========  ======  ==================================================
Check        Result  Note
===========  ======  ==================================================
lock         pass
size         pass
design       pass
equiv        pass    compared with ``scan_en`` at 0
bench        pass    13 of 13 items
coverage     pass
gatesim      pass    18 of 18 items
rtl          pass
mutants      pass    both draws above their bars
structure    fail    28 unread inputs not listed
crossings    fail    the fabric-reset synchronizer starts at
                     ``fabric_rst_n``, and the entry named
                     ``ahb_hresetn``
placement    pass
lvs          pass
grid         pass
===========  ======  ==================================================

Both failures were in the configuration, not the design, and are mended
in ``signoff/uft_top.toml``: the unread AHB burst, protection and
``htrans[0]`` pins and the reserved learn bits 95:76 are listed with their
reasons, and the synchronizer entry now names ``fabric_rst_n``, which the
RTL registers on ``hclk`` since R03. The mended file has not had a full run.

2 Own checks
============

The own checks' results on the final netlists are listed in the following
table.

=================  ======================================================  ======
Check              Result                                                  Status
=================  ======================================================  ======
Flat timing        func SS setup -103.9 ps at ``u_group3/u_maint.``        fail
                   ``command_data[197]``; func FF, hold at SS and FF pass
Flat timing shift  SS setup -317.0 ps before, +331.9 ps after the shift    pass
                   mode held ``test_mode`` at 0
Scan shift         4 group chains and 20 top chains, 64 of 64 bits each    pass
Reset check        power-up, core reset, fabric reset                      pass
Targets            utilization 48.8%, channels 10.152 um, SLVT 12.1% of    pass
                   all cells, 130,762 cells (1.25 of the estimate)
=================  ======================================================  ======

Every one of the eight bad inputs in ``tests/cases`` made its check fail
with the expected text.

The shift miss came from the constraints: with ``test_mode`` at 1 in shift,
``rst_n`` reached every core register past the synchronizer under its 0.9 ns
asynchronous bound. The bypass serves capture only, with ``rst_n`` held by
the tester, so the shift mode now holds ``test_mode`` at 0, and the early
sign-off run of the top passes its ``sdc``, ``constrained`` and
``exceptions`` checks with the new file.

The functional miss at SS is the one of R06 and stands in
``signoff/pending``.
