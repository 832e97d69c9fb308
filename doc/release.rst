Release run
===========

``make release`` (``make release SPEED=7`` for grade 7) installs the
packages, synthesizes the card and then runs every release check as a make
of its own. Each check leaves its output in ``$(BUILD)/release/CHECK.log``
and its exit status in ``CHECK.status``, so one failure does not stop the
others. The seeds are started first because place and route takes about
three hours. When every check has ended, ``flow/release_summary.py`` reads
the statuses and the figures that the checks wrote, holds them against the
list of accepted misses in ``flow/release_misses.txt`` and writes
``$(BUILD)/release/summary.md``. The release passes exactly when the summary
does. If synthesis fails, no check is started, because each one would build
the netlist again at the same time as the others, and every check is then
reported as not run.

=============  ==========================================  ==============================================
Check          Judged from                                 Passes when
=============  ==========================================  ==============================================
setup, synth   exit status                                 the status is 0
pnr-seeds      ``pnr/seeds.md``, the seeds_table line      every seed routes and meets every clock and
                                                           hold, and the committed seed and one other
                                                           meet all of them
cdc-routed     ``cdc_check: pass`` in its log              the crossings are bounded on the committed
                                                           seed's routed result
ci             exit status                                 the status is 0
test-top       ``top/summary.txt``                         every test passes
model          ``NAME: PASS`` line for each model          both models pass
fullrun        ``full/logs/RUN.summary`` for every run     every run of ``tb/full/run.sh`` passes
coverage       ``coverage/report.txt`` and the test lines  the total meets its minimum and no test fails
four-state     its PASS and FAIL lines                     every line is PASS
netlist-smoke  its PASS line                               t_smoke passes on the netlist
unit-tables    ``unittables/tables.md``                    every unit meets its out-of-context clock on
                                                           every seed and nothing failed
flash-image    its ``flash image check`` line              ``make flash-image`` builds the flash file
                                                           from the committed seed's routed result and
                                                           its layout check passes
io-budget      its ``io_budget:`` margin lines             every margin of the external timing budgets
                                                           (``doc/interface.rst``) on the committed
                                                           seed's routed result is positive
=============  ==========================================  ==============================================

``flash-image`` waits for ``pnr-seeds``, whose committed seed's
configuration it packs (``doc/flash_image.rst``). So does ``io-budget``,
which reads the committed seed's routed report. A margin that depends on a
delay that neither the database nor the report gives (the RGMII receive
clock network's delay d, printed as the range of d over which the margin
holds) cannot be judged and fails unless it is listed.

``cdc-routed`` runs the routed crossing check that ``pnr-seeds`` also runs.
It is a check of its own because make stops ``pnr-seeds`` when the seed rule
fails, before its crossing check, which would then never run at grade 7.

The unit table's area columns are not judged, since ``flow/unit_tables.py``
reports them without a limit.

Listed misses
-------------

A release check that does not pass fails the release unless its miss is
listed. Each line of ``flow/release_misses.txt`` names the check, the item,
the speed grade (7, 8 or ``any``), a bound and a reason taken from the
README's known issues. For example::

    unit-tables | lane clk | 7 | >= 85.19 MHz | Speed grade 7 is not met ... (known issue 22)

accepts the whole lane under its 100 MHz target at grade 7 as long as its
worst seed still reaches 85.19 MHz. The bound is the worst figure on record,
so a release that does worse than the recorded state fails. A bound is
never guessed. A miss with no committed figure is left out of the list and
fails the release.

The items that a list line can name are these:

=============  ===========================================  ==============================
Check          Item                                         Figure
=============  ===========================================  ==============================
pnr-seeds      a clock (``core_clk``, ``lane_sclk[0]``)     MHz of every seed that misses
pnr-seeds      ``seeds meeting every clock``                seeds that meet every clock
fullrun        run and target (``f_minimum_2048 rate``)     from the run's ``miss`` lines
unit-tables    unit name and clock (``lane clk``)           worst MHz over the seeds
io-budget      budget and margin (``RGMII receive hold      ns, the margin or the bound on
               margin``)                                    the unknown delay
=============  ===========================================  ==============================

A fullrun target is one of ``rate`` (%), ``credit wait`` (us, the lane's
credit wait before first and final blocks), ``merge`` and ``flush``
(clocks) and ``latency`` (us). A failing run is a miss only when its error
count equals its number of ``miss`` lines, so a scoreboard or sender error
always fails. Top-level tests keep their own list,
``tb/top/known_failures.txt``, and a test reported there as a known failure
is a miss with the reason given in that file.

The seed rule of the requirements is the committed seed and at least one
of the three others. The list has no line for the rule and no bound for any
clock of the whole card, so a release in which the rule fails, or in which
any routed seed misses a clock, fails. A seed that does not route has no
figure and fails. ``flow/pnr.sh`` stops a seed whose router2 loop has
run 3 hours (``ROUTE_LIMIT`` seconds) without converging, or whose router
has not begun 45 minutes after its start, and records why, so that every
release reaches its verdict. With the static placer (``PLACER=static``) it
stops a seed that stays in strict legalisation for 40 minutes or has not
reached the legaliser after 45 minutes.

A release always fails in these cases:

* a check has no status file, or a non-zero status that no listed miss
  explains,
* a figure file is missing, older than the release or does not parse,
* the figures are of another speed grade than ``SPEED``,
* a miss is not listed, or is beyond its bound,
* a listed miss no longer occurs. The summary then says "now passes, remove
  from the list", to keep the list true.

Reading the summary
-------------------

The first table has one row a check with its exit status and its verdict.
PASS means that the check passed. MISS means that it failed only on listed
misses within their bounds. FAIL gives the reason in the notes, and the
release fails with it. The second table has one row an item, with its
figure, the target, the listed bound, the verdict and the reason. The
``pnr-seeds`` rows are one for each seed and clock (for example ``seed 3
core_clk``), so a single seed that falls under the bound shows as a FAIL
beside the MISS rows of the others. Items that the list names but the
results do not contain show with an empty figure. They are "now passes"
when the check was read, and "not judged" when its figures could not be
read.

``make release-summary-test`` runs the summary on made-up release folders
(all passing, a miss within and beyond its bound, unlisted failures, a miss
that now passes, missing, stale and unparsable files, a flash image on a
wrong address and one without a verdict, a negative and an unknown I/O
margin) and on the committed
list. It takes a few seconds.
