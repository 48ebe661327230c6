=====================
RLS Engine
=====================

The RLS engine (``txnc_rls``) refits the model and the filter of the datapath
in turn, each on a captured block of 256 entries. It runs a complex
recursive-least-squares update word by word through the block, keeps the
inverse-correlation matrix of each kind between refits, and writes the new
coefficients to the shadow registers of the coefficient unit, which applies
them together at a slot boundary. All arithmetic is on integers and is given
here bit for bit. The public side (registers, causes, the capture rule and the
datapath arithmetic) is in the Interface Specification, sections 3 to 6, and
is not repeated.

The engine has one complex multiply-accumulate unit (MAC) of three real
multipliers, which every step shares, a sequential divider for the reciprocal
of alpha, vector registers for the regressor, the two gains and the
coefficients, and two two-clock register-file macros for the upper triangles
of the two matrices. With M = MEM_DEPTH, a model refit works on N = 3M
complex unknowns and a filter refit on N = 8.

1 Refit sequence
================

1.1 Kinds and order
-------------------

While CTRL.REFIT_EN is set the engine runs one refit after another. The kind
of each refit is chosen when it starts, as given in the following table.

==========  ==================================================================
REFIT_MODE  Kind of the next refit
==========  ==================================================================
0 or 3      the other kind than the last refit, and a model refit first after
            REFIT_EN is set, after a core reset and after a stream restart
1           model
2           filter, and model refits after a stream restart until one swaps
==========  ==================================================================

A refit passes through the following steps.

1. The engine sets STATUS.refit busy and STATUS.refit kind and asks the
   capture unit for a block (one request, ``cap_arm``). The capture unit
   fills the free bank set with the next 256 entries from an entry number
   that is a multiple of 256.
2. While the block is captured, the engine reloads the matrix of this kind if
   it is marked for reload (section 4.3).
3. When the set is full, the engine takes LAMBDA_SHIFT and ENERGY_MIN, loads
   its coefficient vector w from the coefficients in use of this kind, and
   processes the block (section 3). A model refit also uses the filter
   coefficients in use to form its regressor.
4. The engine releases the bank set and loads UPDATE_COUNT with the count of
   the block. If the block ended without a guard trip (section 4), it writes
   the N new coefficient words to the shadow registers, asks for them to be
   applied, waits for the swap, raises
   MODEL_SWAP or FILTER_SWAP and increments the refit count of its kind. If
   the guard tripped, nothing is written and MODEL_RELOAD or FILTER_RELOAD is
   raised instead.
5. STATUS.refit busy is cleared, and the next refit starts at once if
   REFIT_EN is still set.

Because a refit asks for its block only after the previous refit has been
applied, a block for a filter refit is always captured after the last model
swap, and its model output comes from the model in use. Clearing REFIT_EN
lets the refit in progress finish, swap included, and starts no new one. The
refit counts in REFIT_COUNT count swaps only.

1.2 Coefficient words
---------------------

The engine works on w in Q4.28. At the start of a block each element is
loaded from the applied word as w = a << 14, separately for I and Q. At the
end each word is written as sat16(w >> 14) for I and for Q, in the word
layout of MODEL_COEF and FILTER_COEF. Model element j = k M + m holds a[k][m],
and filter element t holds h[t].

2 Number formats
================

Every quantity of the engine is a signed two's-complement integer with the
number of fraction bits given in the following table. Complex quantities have
an I part and a Q part of the given width each. Q m.f denotes m integer bits,
sign included, and f fraction bits.

==================  ======  =====  ======  =====================================
Quantity            Symbol  Width  Format  Source or range
==================  ======  =====  ======  =====================================
Basis term          b_k     21     Q4.17   capture, basis bank
Model output        y       16     Q1.15   capture, output and receive bank
Receive sample      d       16     Q1.15   capture, output and receive bank
Coefficient word    a, h    16     Q2.14   coefficients in use
Regressor           u       32     Q8.24   section 3.2
Regressor energy    E       32     Q8.24   0 to 128
Matrix entry        P       32     Q12.20  macro word, section 5.1
Gain vector         g       32     Q12.20  g = P x
Forgetting factor   lambda  32     Q12.20  2^20 - 2^(20 - s), real
Alpha               alpha   32     Q12.20  real
Reciprocal          r       32     Q3.29   real, at most 2^30
Gain                k       32     Q8.24   k = g / alpha
Error               e       32     Q8.24   a-priori error
Coefficient         w       32     Q4.28   during a refit only
==================  ======  =====  ======  =====================================

The two registers of the engine are given in the following table.

============  ==================================================================
Register      Format
============  ==================================================================
DELTA         Q12.20, the value of every diagonal entry after a reload. Only
              values from 1 to 2^31 - 1 are meaningful.
ENERGY_MIN    unsigned Q8.24, compared with E. A value of 0 lets every word
              update.
============  ==================================================================

s is the value of LAMBDA_SHIFT, taken as 1 when the register holds 0.

3 Block processing
==================

3.1 Warm-up and update words
----------------------------

A model refit needs basis terms of words n - 10 to n for the regressor of
word n (at M = 4), and a filter refit needs model outputs of words n - 7 to
n. Words of the block that lack this history only fill the regressor history.
The first update word is n0 = M + 6 for a model block and n0 = 7 for a
filter block, so words 0 to M + 5 of a model block (0 to 9 at M = 4) and
words 0 to 6 of a filter block make no update.

Each word from n0 to 255 makes one update unless its regressor energy is
below ENERGY_MIN. UPDATE_COUNT is the number of words of the last block that
made an update. It is at most 256 - (M + 6) = 246 for a model block and 249
for a filter block.

3.2 Regressors
--------------

The regressor u of word n has N complex elements in Q8.24. Element j of the
model regressor is u[k][m], with j = k M + m, and element t of the filter
regressor is u[t]. Both kinds use the captured receive sample d[n] as the
desired signal.

Model refit. The basis terms are passed through the filter in use. For
n >= 7 the engine forms

   u[k][0][n] = sat32((sum over t = 0 to 7 of h[t] b_k[n - t]) >> 7)

for k = 0, 1, 2, and the memory taps are the earlier values,
u[k][m][n] = u[k][0][n - m]. The first value is formed at word 7, so the
regressor is complete from word M + 6.

Filter refit. The regressor is the captured model output, u[t][n] =
y[n - t] << 9, for t = 0 to 7.

The RLS update works on x = conj(u), so that d is fitted by x^H w =
sum over j of u_j w_j, which is the product that the datapath forms.

3.3 Steps of one update word
----------------------------

Every step is a sum of exact complex products, an optional addend shifted
left, then an arithmetic right shift (toward minus infinity) and a
saturation to 32 bits, sat32, applied to I and Q separately. Only the
final value of a sum is shifted and saturated. The steps of one update word
are given in the following table in the order of their data dependence.
P_ij for j < i means conj(P_ji), and only entries with i <= j are stored.

====  ============  ==============================================================
Step  Name          Operation (i, j = 0 to N - 1)
====  ============  ==============================================================
1     Energy        E = sat32((sum over j of u_j conj(u_j)) >> 24), real part
2     Threshold     if E < ENERGY_MIN (unsigned), the word makes no update and
                    steps 3 to 9 are skipped
3     Gain          g_i = sat32((sum over j of P_ij conj(u_j)) >> 24)
4     Alpha         alpha = sat32((lambda 2^24 + sum over j of u_j g_j) >> 24),
                    real part
5     Error         e = sat32((d 2^37 - sum over j of u_j w_j) >> 28)
6     Reciprocal    r = floor(2^49 / alpha), only when alpha >= lambda
7     Gain k        k_j = sat32((g_j r) >> 25)
8     Coefficients  w_j = sat32((w_j 2^20 + k_j e) >> 20)
9     Matrix        T_ij = sat32((P_ij 2^24 - k_i conj(g_j)) >> 24), then
                    P_ij = sat32(T_ij + (T_ij >> s)), for every i <= j. The Q
                    part of a diagonal entry is written as zero.
====  ============  ==============================================================

Step 9 scales by 1 + 2^-s in place of 1 / lambda. The relative difference is
2^-2s per word, which is 1.5e-5 at s = 8.

The guard of section 4 checks alpha after step 4 and the saturations of
steps 3, 4, 7 and 9.

4 Wind-up guard and restarts
============================

4.1 Guard
---------

The guard trips in the update word in which any of the following occurs:

* alpha < lambda (step 4),
* a g_i part, alpha or a k_j part is saturated (steps 3, 4 and 7),
* a T_ij or P_ij part is saturated (step 9).

A value counts as saturated when sat32 clamped it. A trip in step 3, 4 or 7
stops the refit in its own word. A saturation in step 9 is acted on at the
coefficient step of the next update word of the block, or at the end of the
block where no later word updates. In both cases the refit keeps the
coefficients in use (nothing is written to the shadow registers), marks the
matrix of that kind for reload and raises MODEL_RELOAD or FILTER_RELOAD.
UPDATE_COUNT is loaded with the number of words before the tripping word that
made an update. The next refit is chosen as if the refit had ended normally,
except that in REFIT_MODE 2 the model refits that a stream restart asks for
go on until one swaps.

In exact arithmetic alpha is at least lambda, because P is positive definite.
alpha below lambda shows that the matrix has lost that property through
rounding or wind-up.

4.2 Silent transmitter
----------------------

With u = 0 every update would multiply P by about 1 / lambda, so a matrix
would wind up over a few silent blocks. A silent word has E = 0, which is
below any nonzero ENERGY_MIN, so it makes no update and leaves P and w
unchanged. ENERGY_MIN is normally set a few decades below the energy of
regular traffic.

4.3 Reload
----------

A matrix marked for reload is loaded with DELTA times the identity at the
start of its next refit, while the block is captured. Every stored entry is
written: DELTA to the I part of a diagonal entry and zero elsewhere. DELTA is
taken at the time of the reload. Both matrices are marked for reload by a
core reset.

4.4 Stream restart
------------------

When the stream comes up after a clk_smp reset (``stream_restart``) the
engine abandons any refit at once, whatever its step, and writes no
coefficients. It asks the capture unit to discard both bank sets
(``cap_flush``), marks the model matrix for reload, and makes the next refit
a model refit. A refit that had begun to process its block also marks its
own matrix for reload, since the block left it part-way through an update.
REFIT_COUNT and UPDATE_COUNT are unchanged. If the engine had already asked
for its coefficients to be applied, the coefficient unit drops that apply.

5 Matrix storage
================

5.1 Address map
---------------

Each matrix keeps its upper triangle, i <= j, in its own macro, one entry per
64-bit word: I in bits 31 to 0 and Q in bits 63 to 32. Entry (i, j) is at
address

   A(i, j) = i N - i (i - 1) / 2 + (j - i)

which is row-major order of the upper triangle. The used words are listed in
the following table. The other words are never read or written.

==============  =================  ===========  ==================
Matrix          Macro              N            Words used
==============  =================  ===========  ==================
Model, M = 3    128 x 64           9            45 of 128
Model, M = 4    128 x 64           12           78 of 128
Model, M = 5    128 x 64           15           120 of 128
Filter          64 x 64            8            36 of 64
==============  =================  ===========  ==================

5.2 Pass order
--------------

The gain pass (step 3) reads N^2 words, row by row. For row i it reads
A(min(i, j), max(i, j)) for j = 0 to N - 1, so every stored off-diagonal
entry is read twice, once for g_i and once, conjugated, for g_j.

The update pass (step 9) reads each stored entry once in address order,
A = 0 to N(N + 1)/2 - 1, and writes it back exactly eight cycles after its
read. The engine presents a write address in the eighth cycle after the
cycle in which it presented the read address of that entry. The eight cycles
are the pipeline of section 6.1. The register of the selected operands adds
a stage ahead of the pre-adders, because the read data and the vector
multiplexers leave no time for the pre-adders in the same cycle.

The gain pass of the next update word can start in the cycle after the last
read of the update pass, and it never reads an entry whose write is still in
flight. The entries in flight then are the last eight of the update pass,
which lie in rows N - 4 to N - 1. The first N reads of the gain pass are row
0, and row 0 is never one of them because N >= 8. The gain pass reaches row 1
after N >= 8 cycles, when the last write has landed. Within one pass every
entry is read once, and the gain pass only reads. The RTL checks the rule
with an assertion that no read address equals the address of a write in
flight.

6 Hardware
==========

6.1 Multiply-accumulate unit
----------------------------

The MAC forms (a + jb)(c + jd) with three multipliers of 32 by 33 bits. The
conjugation of either operand and the sign of the accumulation (minus for the
error and matrix steps) are folded into the three multiplier operands, so
that the products are only ever added:

   m1 = c (+-a +-b), m2 = a (+-c +-d), m3 = b (+-c +-d),
   re = m1 + m3, im = m1 + m2.

Without conjugation and with a plus sign the operands are a + b, d - c and
-(c + d). A negated term enters its pre-adder inverted, with +1 on the carry
input. When both terms of an operand are negated, the second +1 is added in
the multiplier as one more row holding the multiplicand.

Each multiplier is a carry-save tree of Baugh-Wooley partial products, and it
leaves its product as a sum row and a carry row of 72 bits, exact modulo
2^72. The combine reduces the four rows of re and of im to two each, and the
accumulator adds these rows and its base (the aligned addend for the first
product of a sum, the accumulator otherwise) with one carry-save level and
one carry-propagate add. The accumulator is a plain 72-bit register, so its
loop closes in one cycle. It has no enable, because the products of a sum
arrive in consecutive cycles and only the last one is read. Every select of
the accumulator and of the shift stage is decoded a cycle ahead from the
operation word, in one register copy for each slice of the datapath, and
every multiplier operand is registered twice, one copy for each half of its
partial products. The vector registers take their operand selects and write
enables in the same way, decoded one stage ahead with one copy for each
32-bit word, so that no control net drives more than one word. The shift
stage forms each result twice, one copy for the gain, error and energy
registers and one for the coefficient and regressor registers, and each
saturation check of a shifted field is a separate balanced tree.

The MAC is pipelined as given in the following table, for an operation whose
addresses are presented in cycle t.

=====  =======================================================================
Cycle  Work
=====  =======================================================================
t - 1  capture read request, for a regressor operation
t      addresses to the matrix macro, vector selects decoded
t + 1  macro read data and vector operands selected and registered, with the
       negation flags of the operation
t + 2  three pre-adders of 33 bits
t + 3  three carry-save multipliers
t + 4  re and im reduced to two rows each
t + 5  accumulator, 72 bits, one-cycle loop
t + 6  right shift and saturation to 32 bits, saturation flags, and for a
       matrix entry T and T >>> s
t + 7  T + (T >>> s) with saturation, write data register
t + 8  write address and data presented to the macro
=====  =======================================================================

A result is in its vector register from cycle t + 7, so an operation that
uses it can be presented from cycle t + 6 on. The addend of a sum (lambda, d,
w_j or a matrix entry) travels with the first product of the sum. The
accumulator of 72 bits holds every sum exactly at M = 5.

T >>> s is taken from the accumulator beside T. An unsaturated T equals bits
55 to 24 of the accumulator, so T >>> s equals bits 24 + s + 31 to 24 + s,
and a saturated T gives the limit shifted by s. The 1 + 2^-s scaling is then
a single 33-bit add.

The guard checks of the gain and alpha steps are taken from the accumulator
with the fixed shift of their step and registered, so they reach the
sequencer in cycle t + 7. The saturation check of the gain k step stays in
cycle t + 6, because the sequencer decides on the matrix pass after the last
coefficient operation, only N cycles after the last gain k operation, and N
is 8 for a filter refit.

6.2 Reciprocal
--------------

r = floor(2^49 / alpha) is formed by a restoring divider that retires two
quotient bits per cycle and starts as soon as alpha leaves the MAC. Each
cycle compares 4 R with D, 2 D and 3 D at once and takes the largest digit
that leaves a remainder of at least zero, so no subtraction waits for
another. For alpha >= lambda >= 0.5 the quotient is below 2^31, so the
remainder starts at 2^17 and 32 quotient bits take 16 cycles.

6.3 Clocks and memories
-----------------------

The engine runs on clk_core through its own clock gate (txnc_clock_gate, test
enable on scan_en). The gate is open while the engine reloads a matrix,
processes a block or writes out coefficients. The control that waits for a
capture, a swap or a new refit stays on the ungated clock. The write clock of
both matrix macros comes from the engine gate. Each read clock has a gate of
its own with the same enable (u_gate_model_read, u_gate_filter_read), so that
the clock tree can give rclk its scheduled offset of -100 ps. The read data
then have about 600 ps after the derated 240 ps access to reach the operand
registers. The basis reads come through the capture unit, which registers
them, two cycles after the request.

6.4 Size
--------

The figures of the engine from the flow's synthesis at the slow corner are
given in the following table. The units keep their own modules there, and
each macro counts as one instance outside these figures.

==================================  ===========  ============  ===========
Part                                Cells        Flops         Area (um2)
==================================  ===========  ============  ===========
MAC, shift and scaling              26,729       1,906         3,483
Vector registers and operands       18,773       3,539         2,366
Sequencer                           1,398        359           190
Reciprocal                          1,777        103           206
Refit sequence                      585          99            70
Engine, with gates and copies       49,437       6,011         6,332
==================================  ===========  ============  ===========

7 Cycle budget
==============

The engine presents one MAC operation per cycle. The operations of one
update word are issued in the following order, which keeps the MAC busy
while the divider runs: gain (N^2), alpha (N), error (N), the regressor of
the next word (24 for a model block, one capture read for a filter block),
the energy of the next word (N), the gain k (N), the coefficients (N) and
the matrix (N(N + 1)/2). The cycles per word are given in the following
table.

==================================  =================  ==============
Word                                Model, M = 4       Filter
==================================  =================  ==============
update word                         306                149
word without update (energy low)    45                 18
==================================  =================  ==============

A model update word takes N^2 + 5N + 24 + N(N + 1)/2 cycles, and the MAC
never waits. A filter update word takes N^2 + 5N + N(N + 1)/2 + 9 cycles,
one for the capture read and eight waiting for the divider. A word without
update takes its regressor and energy operations and nine cycles for the
energy to leave the pipeline. The block totals, from the start of processing
to the last matrix write, are given in the following table for a block in
which every word updates. They were measured in simulation of the RTL.

==================  ===========  ==================
Block               Cycles       Time at 1.0625 GHz
==================  ===========  ==================
Model, M = 4        75,382       70.9 us
Filter              37,138       35.0 us
==================  ===========  ==================

A refit adds the capture of 256 entries (at least 1,024 cycles), the matrix
reload where one is due (N(N + 1)/2 cycles, during the capture), the
coefficient write-out (N cycles) and the wait for the next slot boundary.

8 Verification
==============

8.1 Reference model
-------------------

The bit-accurate model of the engine works on one captured block, with the
datapath model supplying the capture contents. It gives the coefficient
words, UPDATE_COUNT, the matrix and the guard outcome of every refit. Its
study script shows that alternating refits converge, the update count of a
block, and that a silent transmitter leaves the matrix unchanged.

8.2 Exact refit cases
---------------------

An exact refit case drives a stimulus that repeats every 256 entries, with
NCO_FREQ = 0 and the last entries of each period silent for longer than
DELAY plus the model and filter depths. Every block-aligned capture then
holds the same words, whatever entry the block starts at, so the results of
the first refits are known in advance. The case files are generated by the
model and are read with $readmemh. A file holds one 32-bit word per line as
8 hexadecimal digits, after comment lines that start with //. The words are
given in the following table, with M = MEM_DEPTH and R the number of refits
checked.

=====================  ========  ===============================================
Word index             Count     Content
=====================  ========  ===============================================
0                      1         MEM_DEPTH
1                      1         DELAY
2                      1         NCO_FREQ
3                      1         LAMBDA_SHIFT
4                      1         ENERGY_MIN
5                      1         DELTA
6                      1         CTRL to write once the stream is up
7                      1         R
8                      3M        MODEL_COEF words before the first refit
8 + 3M                 8         FILTER_COEF words before the first refit
16 + 3M                512       entry n of the period: word 2n is
                                 {txref_q, txref_i}, word 2n + 1 is
                                 {rx_q, rx_i}, both valid bits high
528 + 3M               R(3M+10)  for each refit in order: kind (bit 0
                                 set for a filter refit, bit 1 set for a
                                 guard trip), UPDATE_COUNT, then the 3M
                                 MODEL_COEF and 8 FILTER_COEF words in use
                                 after it
=====================  ========  ===============================================

The testbench writes the registers and coefficients, starts the stream at
entry 0 of the period, writes CTRL, and after each refit reads UPDATE_COUNT
and every coefficient word and compares them with the file. A refit ends
with MODEL_SWAP or FILTER_SWAP, or with MODEL_RELOAD or FILTER_RELOAD where
bit 1 of its kind is set. Three cases are kept, each with the figures of
its refits in its comment lines. In ``rls_refit_exact.hex`` four alternating
refits swap, and the silent words of each block are skipped by ENERGY_MIN.
In ``rls_refit_guard.hex`` two model refits trip the guard by saturation of
a matrix entry. In ``rls_block_start.hex`` a model refit is followed by the
filter refit whose block starts just after the model swap, with the clocks
trimmed by the testbench so that the swap reaches the datapath one or two
entries after a multiple of 256.
