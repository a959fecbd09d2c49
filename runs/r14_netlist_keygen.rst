.. ------------------------------------------------------------------
.. r14_netlist_keygen.rst   key generation on the final netlists
.. ------------------------------------------------------------------

=====================================================
r14 Both levels, key generation on the final netlists
=====================================================

1 Run
=====

``make measure-netlist CPUS=8-11`` ran at commit 986defe on the final
routed netlists of run r12 (commit 04a2c7e), which were linked into an
otherwise empty build folder. The top's netlist holds the four clusters as
instances that the cluster's netlist defines, and the eight SRAMs of the
top and two of each cluster run on the kit's SRAM model. The netlists are
identified by the first digits of their SHA-256 below.

.. table:: Netlists of the run

   ===============  ========================  ==============
   Level            File                      SHA-256
   ===============  ========================  ==============
   ``hbs_top``      ``hbs_top/11_final.v``    31be244b639a
   ``hbs_cluster``  ``hbs_cluster/11_final.v``  db094912798f
   ===============  ========================  ==============

The simulator ran in four states with the kit's cell models, without
timing, and every register was unknown until the bench's reset.
``test_mode``, ``scan_en`` and ``scan_in`` were held at 0. The target ran
the key generation script and then the turnaround script on the same
netlists, and passed. It took 22 s, of which the two key generations took
5 s of simulation and the key generation script about 10 s in all.

The top-level bench reported::

   [174893.2 ns, cycle 23795] keygen_a (job_id 0a01) finished, 23743 cycles from first descriptor beat to last output beat
   [343347.9 ns, cycle 46714] keygen_b (job_id b5a5) finished, 46647 cycles from first descriptor beat to last output beat
   BENCH PASS

2 Results
=========

The figures of the two key generations are listed below. Turnaround is
given in cycles at the cluster ports, where the limit is 11 (14 from the
lane to the queue).

.. table:: Two key generations on the final netlists

   ==============================  ====================  ==========================
   Figure                          Target                r14
   ==============================  ====================  ==========================
   first key generation            25,000 cycles         23,743 cycles
   second key generation, from     none                  46,647 cycles
   its first descriptor beat
   chain ends                      equal to the model    538 beats, all equal
   results at the cluster ports    8,178 compressions    8,178
   lane interval                   68 cycles             68 in all 7,909 saturated
   turnaround, F1 last             11 cycles             9 (143 free of 2,008)
   turnaround, chain value last    11 cycles             not free (1 job, 9)
   turnaround, MASK last           11 cycles             not free (1 job, 9)
   unknown outputs after reset     none                  none
   ==============================  ====================  ==========================

A key generation reaches only the F1 case without contention. The
turnaround script's cases on the same netlists reach all three, with the
figures below.

.. table:: Turnaround cases on the final netlists

   ====================  ====================  ==========================
   Case                  Free jobs             Worst free, limit 11
   ====================  ====================  ==========================
   chain value last      1 of 1                9
   MASK last             2 of 6                9
   F1 last               203 of 2,588          9
   ====================  ====================  ==========================

The four runs of that script also gave 68 cycles in all 8,681 saturated
lane intervals. The RTL, run through the key generation script, gave the
same figures as the netlists, cycle for cycle.

3 Younger context
=================

With the rule of free jobs used until now (Pastorale-HBS tests and
measurement runs, section 3.1), the first run counted 145 F1-last jobs as
free, and the worst of them took 19 port cycles. The two jobs over 9
cycles were F2 jobs of keygen_b at step 0, sent while keygen_a was giving
out its chain ends. Every cluster held three jobs when their F1 returned,
and the younger context may enter only a queue that holds fewer than
LANES jobs (Pastorale-HBS specification, section 3.4), so they waited for
a queue and not for the store or the builder. The RTL showed the same two
jobs. The monitor now counts such a job as held by the queue and does not
judge it, which leaves 143 free jobs at 9 cycles.

4 Not checked
=============

- Timing, since the run has no delays. Setup and hold of the netlists are
  sign-off's and the flat timing's.
- The other eleven runs of the top-level bench (signing, verification,
  overlap, resets, backpressure, malformed descriptors, registers), which
  ran on the RTL only.
- Other phases of ``host_clk``. The bench ran with seed 1.
- The chain value and MASK cases in two key generations, which did not
  occur there without contention.
- Scan mode and the SRAMs' test inputs. The scan shift runs on the
  stitched netlists, not on the final ones.
- Power, which sign-off takes from its own workload run.

The failures of the script on bad inputs are listed in the Pastorale-HBS
tests and measurement runs, section 10.3.
