================================================================================
Drywall-ULRX Doppler-split uplink receiver
================================================================================

.. sectnum::

Design
================================================================================

Drywall-ULRX is the Doppler-split uplink receiver of a high-speed-rail NR
baseband SoC. A train's onboard relay is heard by the forward and the rear
site at once, so every uplink slot carries two opposite Doppler offsets. The
receiver takes 30 kHz-SCS slots of up to six 100 MHz, four-antenna carriers
from the chip's slot buffer, estimates both offsets once per slot and carrier,
and returns one soft symbol and gain for every data resource element (RE).

The block is built in ASAP7 at two levels. The partition ``ulrx_part`` is
hardened once and placed eight times as ``u_part0`` to ``u_part7``. The top
``ulrx`` holds the eight instances, the hub and the spine. The core clock
``clk`` runs at 1.0 GHz at the SS corner (0.63 V, 100 C).

A slot of one carrier crosses the block in two passes over the 128-bit
ingress stream.

1. Pass one carries the four DMRS symbols (l = 2, 5, 8, 11) of every
   subcarrier. The hub de-spreads the pilots and deals them to the
   partitions one subcarrier (four words) at a time, round-robin. Each
   partition accumulates a 4x4 Hermitian correlation matrix over its
   subcarriers and antennas and returns it. The hub sums the eight matrices,
   solves jointly for the two offsets, and writes per-component LS weights,
   per-symbol phase terms and leakage coefficients into a coefficient bank of
   every partition.
2. Pass two carries all 14 symbols. The hub deals tiles of 48 subcarriers,
   each with one guard subcarrier on either side, round-robin to the
   partitions. Each partition estimates both components' channels, cancels
   each component's leakage from the two adjacent subcarriers, combines the
   four antennas and returns soft symbols, which the hub merges onto the
   64-bit egress stream with their carrier, symbol and subcarrier.

The slot buffer sends pass one of carrier c+1 before pass two of carrier c,
so the solver for the next carrier runs while the partitions equalize the
current one. Each partition holds two coefficient banks for this reason.

The ports, fields, registers and every case in which two requests meet on one
address or resource are specified in the interface datasheet (*Drywall-ULRX
interface*). This document gives the function, the numbers behind it, the
floorplan and the clocking.

Stream and resource grid
================================================================================

A 100 MHz carrier at 30 kHz SCS has 273 PRBs, so 3,276 subcarriers. A pass
covers the whole band of its carrier, from subcarrier 0 upward, because the
solver needs every subcarrier and the pilot sequence is indexed from
subcarrier 0. The header word gives the number of PRBs (1 to 273), so a
stimulus can use a narrower carrier.

Every subcarrier of a DMRS symbol carries a pilot. This full-occupancy
layout is the block's own and differs from the comb mapping of TS 38.211,
section 6.4.1.1.3. The pilot values are the QPSK sequence of TS 38.211,
section 5.2.1 (pseudo-random sequence), with pilot index n = k for subcarrier
k and the initialization of section 6.4.1.1.1.1,

    c_init = (2^17 (14 n_slot + l + 1)(2 N_ID + 1) + 2 N_ID) mod 2^31

where N_ID is the header's ``dmrs_id`` and n_SCID is 0. De-spreading takes
s = (1 - 2 c(2k)) + j (1 - 2 c(2k+1)) and forms

    z = sat16( floor( y * conj(s) / 2 ) )

separately on I and Q. Only y = (-32768, -32768) against s = -1 - j, and
the like, reaches +32768, which saturates to +32767.

The data REs of a slot are the 10 symbols l = 0, 1, 3, 4, 6, 7, 9, 10, 12, 13
of every subcarrier.

Throughput
================================================================================

The lane count and the solver budget follow from the slot rate. A slot of
30 kHz SCS lasts 500 us, which is 500,000 cycles of ``clk``.

The following table gives the load of six full carriers in one slot.

======================================================  ============  ===========
Item                                                    Figure        Slot share
======================================================  ============  ===========
tiles per carrier (68 full, one of 12 subcarriers)      69
tiles per slot                                          414
tiles per partition and slot, round-robin               51.75
tile time at 2 lanes (goal)                             6,000 cycles  62 %
ingress words, pass one (6 x 13,104 + headers)          78,630        16 %
ingress words, pass two (6 x 45,864 + headers)          275,190       55 %
egress words (6 x 32,760)                               196,560       39 %
======================================================  ============  ===========

The solve and the coefficients of one carrier take well under 1 % of a slot
(Joint offset solver, Iteration).

Lane budget
--------------------------------------------------------------------------------

A lane is one fully pipelined complex multiplier that starts one product a
cycle. ``LANES`` is 2, so a tile must fit 12,000 lane-cycles. A tile has 50
subcarriers with its guards and 48 x 10 = 480 data REs, so 1,920 RE and
antenna pairs. The products per tile are counted in the following table, in
the processing order of section 6.

==========================================================  ===========
Step                                                        Products
==========================================================  ===========
channel estimation, 2 components x 4 DMRS x 50 x 4          1,600
leakage, one product per component and antenna              3,840
combining per component, conj(h) times cleaned sample       3,840
phase rotation of each component's sum                      960
antenna cross term for the gain, 48 x 4                     192
gain cross term per RE                                      480
total                                                       10,912
==========================================================  ===========

The powers G_1 and G_2 of section 6.4 take 384 real squares a tile, which a
squarer of their own computes during estimation, outside the lanes. The
total is 91 % of the budget, so 2 lanes meet the 6,000-cycle goal with
about 500 cycles for pipeline fill, reads and the tile hand-over. A third
lane would not change the figure of merit, since the goal is tile cycles
times lanes.

The leakage step takes one product per component because the two adjacent
subcarriers of a small frequency offset leak with opposite coefficients to
first order (section 6.3). The cancellation of component i therefore uses the
difference y[k+1] - y[k-1] once.

Dealing and ingress
--------------------------------------------------------------------------------

The dealer's round-robin pointer runs on across passes and carriers, so
every partition takes 51.75 tiles of a full slot on average and no partition
takes more than 52. Pass two sends each subcarrier once. A boundary subcarrier is written into
both neighbouring partitions by one transfer, so the guards cost no ingress
cycles. A tile reaches its partition in 14 x 50 = 700 words. Eight tiles take
8 x 48 x 14 = 5,376 ingress cycles, which is less than the tile time, so the
partitions and not the ingress set the pace of pass two.

Pass one deals one subcarrier (four words) to each partition in turn, so a
partition receives four words every 32 cycles at full ingress rate. Its
correlation accumulator has its own complex multiplier for the 24
off-diagonal products of a subcarrier and a pair of real squarers for the 16
diagonal terms, so pass one runs at the ingress rate.

Joint offset solver
================================================================================

Correlation matrix
--------------------------------------------------------------------------------

For DMRS index m = 0 to 3 (symbol l_m = 2 + 3m) each partition forms

    R[m][n] = sum over its subcarriers k and antennas a of z[k][m][a] * conj(z[k][n][a])

exactly, in integers. The hub adds the eight matrices. It keeps only the
sums that the solver uses, each added as its words arrive: the trace rho_0
and the sum of the words of each lag below (unit notes, Lags).

Model and lags
--------------------------------------------------------------------------------

Component i rotates by Omega_i per symbol, so its DMRS samples at one
subcarrier and antenna are h_i exp(j Omega_i l_m). With u_i = exp(j 3
Omega_i), the phase step between adjacent DMRS symbols, the expected matrix
is Toeplitz. The solver works on its lags

    rho_d = (12 / (4 - d)) * sum over m of R[m + d][m],   d = 1 .. 3

which for two components are 12 (P_1 u_1^d + P_2 u_2^d). The weights 4, 6
and 12 are exact integers. The three lags are shifted by one common amount
that brings their largest real or imaginary part below 2^14. The noise power
of the slot lies in rho_0 = R[0][0] + R[1][1] + R[2][2] + R[3][3], which is
used only by the noise test of the fallback rules.

The solve fits the model rho_d = p_1 u_1^d + p_2 u_2^d with real,
non-negative amplitudes p_i, which are the powers 12 P_i. For two phases
theta_i = 3 Omega_i the LS amplitudes solve the real 2x2 normal equations
Re(V^H V) p = Re(V^H rho), with V[d][i] = u_i^d. The cost is the part of the
lag energy that the fit leaves, so the best offsets are those of the largest
fit power F / D, where D = 9 - c^2 is the determinant of the normal equations
and c = cos Delta + cos 2 Delta + cos 3 Delta for Delta = theta_2 - theta_1.
A complex amplitude would fit every equal-power pair (psi, -psi) exactly at
+-1,167 Hz, which is why the amplitudes are real.

Start
--------------------------------------------------------------------------------

The solve starts from the data, not from fixed offsets, and finds the
stronger component first. A search over pairs alone loses a second
component 8 dB or more below the first, because two grid phases either side
of a strong component fit better than the strong and the weak one together.
The start therefore takes three steps.

1. The one-component fit b(theta) = Re(sum of rho_d exp(-j d theta)) is
   evaluated at the 32 grid phases theta_k = k x 2^11 (a grid step of 1/32
   turn of theta, 292 Hz of offset). The largest, the first on a tie, gives
   grid point k.
2. The peak of b within one grid step either side of theta_k is found to 1
   LSB by successive approximation on the sign of its slope
   Im(sum of d rho_d exp(-j d theta)), 12 trials. This peak is the offset of
   a fallback.
3. The lags are rotated by the peak, so the stronger component sits at
   phase 0, and the fit power is evaluated on the grid pairs (0, l) for l = 2
   to 30 and on the pair (1, 31), one step either side of the peak, since
   two close components of equal power put the peak between them. A pair whose
   amplitudes are not both positive is skipped. Pairs one grid step apart are
   not tried, since their det4 of 0.76 is below the smallest floor. The pair
   of the largest fit power, the first in that order on a tie, gives the
   starting phases.

The iterations run on the rotated lags, and the peak is added back to their
result. When no pair has two positive amplitudes the solve falls back to one
offset (cause "no fit") but still runs its iterations, so its time does not
depend on the data.

Iteration
--------------------------------------------------------------------------------

Each iteration takes the two current phases and returns two new ones. It has
a fixed schedule of 32 cycles, and eight iterations are run per slot and
carrier. Each phase update feeds the next phasors, so the iterations are not
pipelined against each other. The steps are:

1. the phasor of Delta / 2, from which the Gram terms c, the sum of d sin d
   Delta, D and the four-symbol determinant ``det4 = 16 - |s|^2`` follow as
   polynomials in cos Delta, so that no difference of nearly equal numbers
   is formed;
2. the phasors of d theta_i for d = 1 to 3 and the projections of the lags
   onto them, b_i = Re(sum of rho_d exp(-j d theta_i)) and beta_i =
   Im(sum of d rho_d exp(-j d theta_i));
3. the amplitudes times D, n_1 = 3 b_1 - c b_2 and n_2 = 3 b_2 - c b_1, and
   the fit power F = b_1 n_1 + b_2 n_2;
4. the full 2x2 Gauss-Newton step on both phases, with the amplitudes
   eliminated and the cross term of the Hessian included;
5. a step limit of 1/32 turn of theta (292 Hz), applied by shifting both
   steps right by the same amount, so the step keeps its direction;
6. the keep rule: an iterate with two positive amplitudes replaces the kept
   one unless its fit power F / D is lower by more than 2^-10. Fits are
   compared by cross products, so no division is needed, and D is never
   clamped.

The phasors come from a quarter-wave sine table with a first-order
correction rather than from a CORDIC, which keeps the iteration's dependency
chain within 32 cycles at 1 GHz. The coefficient generator uses the same
phasor unit, multiplier and reciprocal while the solver is idle.

A solve takes 820 cycles from its start to its result, and 1,009 cycles with
its coefficients written, when the partitions take every coefficient word at
once. The phases of the solve are listed in the unit notes. A full carrier's
pass two asks for its coefficients no earlier than 51,750 cycles after its
summed matrix, but a narrow carrier's pass two can follow its own pass one at
once. Its header then waits at ``in_ready`` until the bank's tag is written,
so pass two never starts on a bank whose coefficients are not complete
(interface datasheet, Order of passes).

The bit-exact formats, the schedule with each step's cycle count and the
accuracy are given in the unit notes (*Solver and coefficient generator*).

Fallback to one offset
--------------------------------------------------------------------------------

At the kept phases the solve falls back to a one-offset model in four
cases, tested in this order:

=============  ==================================================  ==================================
Cause          Test at the kept phases                             Offset used
=============  ==================================================  ==================================
no fit         no grid pair or no iterate had two positive         peak of the one-component fit
               amplitudes
det            det4 below ``DET_FLOOR`` (taken as 2.0 when the     peak of the one-component fit
               register holds less, on the scale where 16 is
               the largest)
ratio          smaller amplitude below ``AMP_RATIO`` / 2^16 of     phase of the larger amplitude
               the larger, 2,072 / 65,536 (-15 dB in power)
noise          T = p_min sqrt(N) / rho_0 at or below 4 sqrt(48)    phase of the larger amplitude
               / 11 (2.52), with N = 48 ``num_prb`` de-spread
               samples per DMRS symbol
=============  ==================================================  ==================================

The determinant reaches zero when the offsets coincide (a train at a
platform) and again when they differ by 1 / (3 T_symbol), about 9.33 kHz.
The floor of 2.0 bounds every LS weight below 4, which fits the weights'
Q3.13 format. The amplitude test catches one offset alone and a weak second
component, whose second estimate would only add noise, as well as
coinciding offsets, where the iteration can stop on a separated pair with a
negligible second amplitude. In a fallback the second component's weights,
phases and leakage are zero and the carrier's bit in ``FALLBACK`` is set.

The noise test catches a second amplitude that lies within the noise of the
lags. A lag sums N products of samples whose power includes the noise, so
its spread on the scale of the amplitudes is about rho_0 / sqrt(N). At low
SNR the amplitude ratio alone keeps a spurious second offset for one offset
alone. With the limit of 2.52 every such solve of the model falls back, and
every equal-power pair from -5 dB SNR keeps both offsets. The limit also drops
a true second component whose amplitude lies within the lag noise, mostly
one 10 dB or more below the first on carriers of 25 PRB or less (unit notes,
Accuracy). ``num_prb`` is that of the pass one whose matrix is solved. With
this limit 2^10 sqrt(N) / T is 11 times an integer square root (unit notes,
Result), so the test needs no division and is exact in integers. It is the
sign of a sum of two products, formed on the solver's multiplier in the idle
cycles at the end of the last iteration, so the solve time does not change.
The ratio test is formed the same way.

Coefficients
--------------------------------------------------------------------------------

From the final offsets the coefficient generator derives, for bank b of
every partition, the 52 entries listed in the interface datasheet:

- LS weights w_i[m], row i of G^-1 A^H with A[m][i] = exp(j Omega_i l_m),
  so that h_i = sum over m of w_i[m] z[m] is the channel of component i at
  symbol 0;
- phase terms phi_i[l] = exp(j Omega_i l) for l = 0 to 13;
- the cross terms psi[l] = phi_1[l] conj(phi_2[l]);
- the leakage coefficients c_i (section 6.3).

Partition datapath
================================================================================

Tile store
--------------------------------------------------------------------------------

A tile holds 50 subcarriers (local index 0 and 49 are the guards) of 14
words. Bank A (macros A0 to A2) and bank B (B0 to B2) alternate, so one tile
is received while the other is processed. Local subcarrier k is stored in
macro k mod 3 of its bank at address (k div 3) x 14 + l, so the three
subcarriers k - 1, k and k + 1 are read in one cycle.

Channel estimation
--------------------------------------------------------------------------------

For each of the 50 subcarriers, antenna and component,
h_i[k][a] = sum over m of w_i[m] z[k][m][a]. The estimates of the tile are
kept in words 0 to 99 of the component's 256x64 macro.

Leakage cancellation
--------------------------------------------------------------------------------

A component with normalized offset epsilon (the offset over the SCS) leaks
into subcarrier k from k + 1 and k - 1 with coefficients close to +epsilon
and -epsilon. For each data RE and antenna, component i's cleaned sample is

    v_i[a] = y[k][a] - c_i (y[k + 1][a] - y[k - 1][a])

The band's outer edges take the missing neighbour as zero, since the dealer
sends a zero guard there.

The model's float check of this step (unit notes *Solver and coefficient
generator*, Accuracy) shows the limit of the per-component form. With one
offset, cancellation improves the EVM from -19.4 dB to -22.2 dB. With two
opposite offsets of equal power the difference y[k+1] - y[k-1] carries both
components, whose coefficients have opposite signs, and the EVM is about
1.5 dB worse with cancellation than without. ``CONTROL`` bit 0 turns the
cancellation off. This is an open fault of the design (design review,
DR31).

Combiner
--------------------------------------------------------------------------------

The per-component sums are rotated back to symbol 0 and added:

    q = sum over i of conj(phi_i[l]) sum over a of conj(h_i[k][a]) v_i[a]

Without leakage this equals maximal-ratio combining on the effective channel
g[a] = h_1[a] phi_1[l] + h_2[a] phi_2[l]. The gain is that channel's power,

    gain = G_1 + G_2 + 2 Re(psi[l] X[k]),  G_i = sum of h_i[a] conj(h_i[a]),
    X[k] = sum over a of h_1[k][a] conj(h_2[k][a])

and the soft symbol is q / gain. Formats are in the interface datasheet and
the partition section of the unit notes (*Partition datapath*).

Correlation accumulator and memory BIST
--------------------------------------------------------------------------------

The correlation accumulator is described in section 4.1. The MBIST engine
runs March C- on all eight macros of the partition at once, at speed, when
``bist_sel`` is high and ``bist_start`` pulses.

Clocks, resets and modes
================================================================================

The block has two clocks and three modes.

=========  ===================  ==========  =================================
Clock      Function             Period      Note
=========  ===================  ==========  =================================
``clk``    core, partitions     1.0 ns      10 ns in ``shift``
``hclk``   AHB-Lite fabric      2.5 ns      asynchronous to ``clk``
=========  ===================  ==========  =================================

=========  ===========================  =====================================
Mode       SDC                          Case analysis
=========  ===========================  =====================================
func       functional                   scan_en 0, test_mode 0, BIST select 0
shift      scan shift at 100 MHz        scan_en 1, test_mode 1
mbist      memory BIST at speed         scan_en 0, test_mode 0, BIST select 1
=========  ===========================  =====================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode. OCV is
5 % early and late. Hold closes at SS and FF.

Core reset
--------------------------------------------------------------------------------

``rst_n`` is synchronized on both edges by a two-flop synchronizer. One clock
later ``in_ready`` and ``out_valid`` are forced low by flops of their own.
The core logic is reset from the following cycle, and the partitions see a
registered, synchronous ``rst_n`` through the spine pipeline. Every core flop
but the synchronizer's has a synchronous reset, because no ASAP7 scan flop has
an asynchronous one. The port therefore changes only on ``clk`` edges, so the
slot buffer sees a clean handshake.

``rst_n`` must stay low for at least 16 ``clk`` cycles, which covers the
synchronizer, the port gate, the spine stages and the crossing handshake. A
core reset alone drops the pass in progress, clears the coefficient banks'
valid tags and the solver, and answers every AHB-Lite access to a core
register with ERROR until it ends. After it the parser drops words until the
next ``in_first``.

Fabric reset
--------------------------------------------------------------------------------

``hresetn`` resets the fabric domain. AHB-Lite releases it synchronously to
``hclk``, so it is used as a synchronous reset without a synchronizer, and a
transfer at the first ``hclk`` edge after release is taken. It must stay low
for at least 4 ``hclk`` cycles. A fabric reset alone leaves the core running.
A core register access that was in flight may or may not take effect, and a
read of a clear-on-read register that took effect loses its count. After a
fabric reset the slave raises no new request until it sees the core's
acknowledge low, so a late acknowledge of the old request is never taken as
the answer to a new one. A transfer in that time waits with
``ahb_hreadyout`` low.

Floorplan
================================================================================

Partition
--------------------------------------------------------------------------------

The partition is a rectangle with all ports on its north edge, in
orientation R0. Its outline is derived from the synthesized netlist in the
floorplan notes (*Drywall-ULRX floorplan*, section 1), which are the one
source of the outline's figures. Its macros stand upright in three columns with
their M4 pins facing a logic strip: A0, A1 and the component-1 estimate macro
on the west, B0, B1 and the component-2 estimate macro on the east, and A2
and B2 back to back in the centre. It routes on M1 to M6, with rails on M1 and
M2, straps on M5 and M6, and its supply pins on the M6 straps.

Top
--------------------------------------------------------------------------------

The top is an L in a 4:3 bounding box, with the northeast quarter notched
for the slot buffer. Its outline follows from the partition's in the
floorplan notes (*Drywall-ULRX floorplan*, section 2). A horizontal spine runs the
full width at the level of the inner corner. ``u_part5`` to ``u_part7`` sit
north of the spine in orientation MX, and ``u_part0``, ``u_part1``, the hub,
``u_part2``, ``u_part3`` and ``u_part4`` sit south of it in R0, so every
partition faces the spine with its port edge. The hub sits just west of the
inner corner. Ingress pins are on the notch's west edge, egress pins on its
south edge and the AHB-Lite pins on the west edge. The top routes signals on
M1 to M7, and M8 and M9 carry power alone.

Power
================================================================================

Supply enters from bumps on a 50 um pitch, alternating VDD and VSS, with none
over the notch. A bump is placed only where its 16 um pad lies wholly on the
die and clear of the notch, which leaves 171 bumps. The bump map is a
generated file of the repository (``doc/bump_map.csv``). The static drop limit of 3 % per rail at 1.25 times peak
power is 2.4 % at peak power, shared as 0.7 % in the partition and 1.7 % at
the top. The power figure is composed from windows of the sustained workload
run of the testbench: the back-to-back tile window for the partitions and the
solver window for the top. Every SRAM counts at the estimated full-access
power of 3.0 mW per 256x128 and 1.8 mW per 256x64, so a partition carries
6 x 3.0 + 2 x 1.8 = 21.6 mW of SRAM power and the block 172.8 mW.

RTL freeze
================================================================================

The RTL is frozen at commit ``add8801``. From then on an RTL change needs a
reason from a report, a design review finding or a failing test, and its
commit names that reason. The partition outline and the top's bounding box
in the floorplan notes (*Drywall-ULRX floorplan*, sections 1 and 2) are those
of the frozen RTL.

The top's own logic stays over its cell ceiling at freeze. Three reductions
took it from 58,265 synthesized cells to 48,491 (45,948 as sign-off counts
them, against 42,000), each with results and cycle counts unchanged: clock
gates and a shared phasor unit in the solver, then shared shifters and
folded sums, then a multiplier unit of three products under a new iteration
schedule. The run records ``solver_area_1``, ``top_size_1`` and
``top_size_2`` give the figures and what remains.
