=============================================
ECO with slew repair and rounds (eco_rounds)
=============================================

The ECO stage of the flow of 03dc288, run on the routed and filled database of run
``candidate_1.1`` (``5_3_fillcell.odb``). The flow of 685ee8e and 03dc288 is the same up to that
database, and the release build of 03dc288 reproduced it bit for bit. The first round ran at 6
threads, by hand with the stage's scripts, beside the release build.

Round 1
=======

The repair found one slew violation at its 10 % margin (the 67-load write-data net ``net3060``
that failed sign-off's ``electrical`` in ``candidate_1.1``) and put a BUFx24 into it, then 572
hold buffers (615 BUFx2 in all), and unrouted 1,257 nets.

The touched route stopped twice on a pin without an access point, as in ``candidate_1.1``, each
time at its third pass:

=======  ==========================================  ===================  ============
session  pin without access (DRT-1231)               first-pass markers   end
=======  ==========================================  ===================  ============
1        ``u_acs_a.pair_hold[34]/SI``                1,700                restart
2        ``u_acs_b.links[3].u_link.delay_line[165]``  1,700                restart
         ``/SI``
3        none                                        1,700                0 markers
=======  ==========================================  ===================  ============

The third session read 1,700, 1,257, 1,254, 7 and 0 markers over five passes and took 1,623 s.
Each new session starts from the repaired database, so the markers of a failed start do not
carry over (in ``candidate_1.1``, restarts in one session read 1,683, 2,946 and 4,204).

==============================  ==============  ==============
extracted, flow's rules         before          after round 1
==============================  ==============  ==============
setup, SS                       +133.0 ps       +132.8 ps
hold, SS                        +18.9 ps        +35.0 ps
hold, FF                        -5.9 ps         **+7.8 ps**
==============================  ==============  ==============

The worst endpoint after round 1, ``u_tbu.write_data[29]/D``, had +8.19 ps before the ECO,
and the round left its path as it was. Reports of that path in a copy of the repair session
read +8.19 ps before the slew repair, +8.19 ps after it and +25.98 ps after the hold repair: the
driver ``u_acs_a.u_reu.row_data[29]`` went from 48.8 to 65.5 ps of delay, although its net
(``_07077_``, 13 fF, to a scan-out gate and the hold buffer in front of the trace-back unit)
kept its pins. The repair had estimated that net from placement, where the extraction reads its
routed wire. The round's other endpoints held at least +11.8 ps.

So the ECO runs a second round from the extraction of the routed result, and a round whose
repair changes nothing ends it.

Round 2
=======

In the release build of 03dc288 (a clean clone, 8 threads), round 1 reproduced the figures
above, and the repair session of round 2 stopped in ``repair_design`` with EST-0104
(inconsistent parasitics state): its input had been routed by the ECO, and the session had
estimated parasitics from placement before it read the SPEF. The flow of cf8271c estimates
from placement only on a database that does not count as routed. Copies of the repair session
on the round-1 result ran without the estimate (SPEF only) and with a global-route estimate,
and both repaired; the old order stopped with EST-0104 again. The second round of that dev run
(17 BUFx2 on 18 hold endpoints, 61 nets unrouted) and the release build of cf8271c were cut
off with the machine, and no figure of them is kept.
