..
   ----------------------------------------------------------------------------
   README.rst : table of the implementation runs
   ----------------------------------------------------------------------------

==================
Twiner-UFT runs
==================

Each run that decided something has a record in this folder. The runs are
listed in the following table. Setup figures are at SS, hold at FF, both in
ps; stages before the clock tree use ideal clocks and estimated wires.
Overflow is the global router's, and DRC counts the router's violations.

===  =============  =====================  ======  ========  =====  ========  ======  ===========
Run  Level          Stage reached          WNS     TNS       Hold   Overflow  DRC     Area (um2)
===  =============  =====================  ======  ========  =====  ========  ======  ===========
R01  both           synthesis              (a)     (a)       (a)    (a)       (a)     13,832 (b)
R02  ``uft_group``  detailed placement     -52.6   -1,888    -6.9   0         (a)     14,898
R02  ``uft_top``    detailed placement     -433.6  -7,574    -6.9   (c)       (a)     130,758
R03  ``uft_group``  detailed placement     +33.7   0         -9.2   0         (a)     14,784
R03  ``uft_top``    detailed placement     +21.2   0         -6.5   (c)       (a)     130,758
R04  ``uft_group``  routed, sign-off       +50.1   0         +10.8  0         0       15,276
R05  ``uft_group``  routed, SIGNOFF PASS   +50.1   0         +10.8  0         0       15,273
R06  ``uft_top``    routed                 -100.6  -100.6    +13.4  33 (d)    0       131,608
R07  ``uft_top``    sign-off, no verdict   -103.9  -103.9    +13.2  (a)       (a)     131,608
R08  ``uft_group``  routed, SIGNOFF PASS   +15.0   0         +13.1  0         0       15,239
R09  ``uft_top``    routed, sign-off fail  +19.4   0         +13.1  0         0       131,329
R10  ``uft_top``    routed, sign-off fail  +12.1   0         +13.1  0         0       131,420
R11  ECO group      routed, SIGNOFF OPEN   +16.7   0         +13.1  0         0       15,246
R11  ECO top        sign-off fail          +12.1   0         +13.1  0         0       131,420
R12  ``uft_group``  routed, flow (e)       +37.6   0         +13.8  0         0       15,327
R12  ECO group      routed, flow (e)       +37.6   0         +13.8  0         0       15,333
R13  ``uft_top``    routed, flow (e)       +51.5   0         +13.0  0         0       (a)
R14  trial, west    global route (f)       -418.2  -112,416  +11.0  0         (a)     177,167 (g)
R14  trial, turned  global route (f)       -4.3    -5.4      +15.0  0         (h)     171,036 (g)
R14  trial, 44 um   global route (f)       -117.8  -8,897    +15.0  0         (a)     169,578 (g)
R15  both           repair trial           (i)     (i)       (i)    44,723    62,978  (a)
R16  ``uft_group``  SIGNOFF PASS           +21.0   0         +13.8  0         0       15,327
R16  ECO group      SIGNOFF PASS           +20.8   0         +13.8  0         0       15,333
R16  ``uft_top``    SIGNOFF PASS           +66.2   0         +13.5  0         0       131,377 (j)
R16  ECO top        SIGNOFF PASS (k)       +65.9   0         +13.5  0         0       131,377 (j)
R17  ``uft_group``  SIGNOFF PASS           +21.0   0         +13.8  0         0       15,327
R17  ECO group      SIGNOFF PASS           +20.8   0         +13.8  0         0       15,333
R17  ``uft_top``    SIGNOFF PASS           +66.2   0         +13.5  0         0       131,377 (j)
R17  ECO top        SIGNOFF PASS           +65.9   0         +13.5  0         0       131,377 (j)
R18  ``uft_top``    routed, trimmed (e)    +53.6   0         +12.9  11 (l)    0       177,166 (g)
R19  ``uft_group``  SIGNOFF PASS           +21.0   0         +13.8  0         0       15,327
R19  ECO group      SIGNOFF PASS           +20.8   0         +13.8  0         0       15,333
R19  ``uft_top``    SIGNOFF PASS           +11.1   0         +9.9   0         0       131,570 (j)
R19  ECO top        SIGNOFF PASS           +11.1   0         +9.9   0         0       131,570 (j)
R21  ``uft_group``  routed, trimmed (e)    +72.4   0         +8.3   0         0       14,998
R21  ``uft_top``    routed, trimmed (e)    +91.1   0         +8.5   4 (l)     0       177,166 (g)
R22  ``uft_group``  sign-off fail (m)      +72.9   0         +7.7   0         0       14,998
R22  ECO group      sign-off fail (m)      +72.8   0         +7.3   0         0       15,004
R23  ``uft_group``  SIGNOFF PASS           +68.6   0         +8.4   0         0       15,024
R23  ECO group      SIGNOFF PASS           +1.2    0         +8.4   0         0       15,027
R23  ``uft_top``    sign-off fail (n)      +86.1   0         +0.7   0         (a)     (a)
R23  ECO top        sign-off fail (n)      (n)     (a)       (a)    0         (a)     (a)
R24  ``uft_top``    routed, fixed (e)      +77.6   0         +17.0  5 (l)     0       177,166 (g)
R24  ECO group      routed, flow (e)       +63.5   0         +8.0   0         0       (a)
R25  ``uft_group``  SIGNOFF PASS           +68.6   0         +8.4   0         0       15,024
R25  ECO group      SIGNOFF PASS           +68.6   0         +8.4   0         0       15,041
R25  ``uft_top``    SIGNOFF PASS           +73.5   0         +15.3  0         0       131,268 (j)
R25  ECO top        SIGNOFF PASS           +73.5   0         +15.3  0         0       131,268 (j)
R26  ``uft_group``  sign-off fail (o)      +57.4   0         -1.8   0         0       15,008
R26  ECO group      sign-off fail (o)      +58.3   0         -1.8   0         0       15,019
R27  ``uft_group``  SIGNOFF PASS           +57.4   0         +8.5   0         0       15,008
R27  ECO group      SIGNOFF PASS           +58.3   0         +8.2   0         0       15,019
R27  ``uft_top``    SIGNOFF PASS           +59.0   0         +11.7  0         0       131,312 (j)
R27  ECO top        SIGNOFF PASS           +59.0   0         +11.7  0         0       131,312 (j)
===  =============  =====================  ======  ========  =====  ========  ======  ===========

(a) Not measured at that stage. R07's slack is the own flat timing of both
levels together. (b) The group's cell and macro area; the
top's is 4,313 um2 without the groups. (c) The top's placement-time global
route left 7% of the die above capacity near the south strip, up to 151%.
(d) Tracks left over at global route with no layer held back; the detailed
router closed them. From R08 on, setup and hold are the sign-off command's,
and the area is its cell and macro area. R09 failed on its grid (17,801 DRC
markers of the deck, 5.61% of drop), R10 on one DRC marker of the deck, and
R11 is open on one undecided proof (each record gives the lines). (e) The
flow's own figures after routing, before the closing run measured the same
databases. (f) After the route stage's repair on global routes; overflow is
at the end of global routing. (g) Die area. (h) 556 bank pins without an
access point at detailed routing. (i) The top's incremental global route
after repair left 44,723 tracks of overflow and the router 62,978
violations; the group routed at +39.5 ps and +10.6 ps. R16 is the closing
run, with the sign-off command's figures. (j) The top's cell and macro area
with the groups as macros, as in R10. (k) After a change of its configuration;
on ``2c6bf27`` only frozen and goals had failed, from the configuration.
R17 is one ``make signoff`` of commit ``8e23cd7`` from a clean checkout,
which rebuilt R16's databases byte for byte and passed all four levels. R18
is the top with the result banks in the west column (aspect 2.96); (l)
tracks left over at the end of global routing, which the detailed router
closed. R19 is one ``make signoff`` of commit ``269298a``, release 1.1's
closing run. R20 counts R19's databases and has no row of its own. R21
holds the clock and hold trials of release 1.2, with the layouts that were
taken. (m) R22, the first closing run of 1.2, failed the groups' drop check
at 0.504% of VDD; its tops were stopped before their verdicts. R23 is the
closing run of 1.2's commit ``9ddee05``. (n) The hold trim had moved port
registers onto a gated clock net, which the equivalence, RTL and gate-level
checks failed, and onto a net with 142 ps of clock slew; the ECO top also
missed the ECO group's minimum period by 13.6 ps. R24 holds the trials that
traced the top's late leaves to the SRAM taps and the trim's long moves, and
the new hold fix and ECO repair stages on the routed layouts. R25 is the
closing run of 1.2's commit ``59b2137``. R26 is the first closing run of
release 1.3, with the repaired RTL; (o) one scan link of the group missed
hold at FF, and the run was stopped with the tops' last checks still
running. R27 is the closing run of 1.3's commit ``19d10e1``.
