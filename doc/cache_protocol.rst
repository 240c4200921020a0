Source cache protocol
=====================

The source cache keeps 16 group slots. A slot holds four blocks, one 12-sample
column each, so a slot covers a column group of 48 samples and a window of 16
source rows whose top row is a multiple of 4. Fills bring one source row of a
group from DRAM, gathers read the 2x2 footprint of each lane from the banks,
and the rules below decide when a slot may change the group or window it
holds. The rules are model-checked with two Murphi models (``make model``).

Slot tables
-----------

Every slot carries the following state. Widths are for 3840-sample rows (80
column groups) and 2160 luma rows.

=====================  =====  ==================================================
Field                  Bits   Meaning
=====================  =====  ==================================================
``tag_valid``          1      slot holds a group
``tag_plane``          1      0 luma, 1 CbCr
``tag_group``          7      column group (sample column / 48)
``tag_top``            10     window top row / 4
``row_state[16]``      2 x16  INVALID, REQUESTED or VALID per window row
``fill_count``         5      fills for the current tag outstanding or buffered
``hit_count``          4      lanes that hit the slot and have not reached the
                              tap register
=====================  =====  ==================================================

A window row x of a slot holds source row ``tag_top*4 + x``. The bank is the
source row modulo 4 and the word parity, and the bank address is the block
number and bits 3 to 2 of x.

Slot allocation
---------------

Groups take slots round robin in the order a row needs them. The slot of a
column group is ``(group + offset) mod 16``, where the offset of an output row
is chosen so that the first group it needs takes the slot after the one the
previous row's last group took. The prefetcher claims the slot for a group
when a span first reaches it. Where the window stands follows the direction
in which source rows move along the output row. When they move down, the top is
the upper footprint row of the span's part in the group, rounded down to a
multiple of 4. When they move up, the window ends near the lower footprint row
of that part (top = lower row rounded down to a multiple of 4, minus 12). The placement only decides how
long a window serves, never whether a rule below holds, and the models
leave it free. On 4K rows at -2 degrees of roll the unit bench measured 1486
output pixels per 1000 cycles with this rule against 397 with the upper row
alone.

A slot frees only when its group is passed. The prefetcher must not claim a
slot while an older pixel in the span queue or the coordinate register still
maps to it, and the claim also obeys the re-tag rule below.

Row states
----------

============  ==============================================  ===============
From          Event                                           To
============  ==============================================  ===============
INVALID       fill request queued for the row                 REQUESTED
REQUESTED     last of the row's eight bank words written      VALID
any           re-tag, window move or frame start              INVALID
============  ==============================================  ===============

A row is requested only from INVALID, so it is requested once however many
spans reach it. A fill that lands in a row that is not REQUESTED is a design
error and the testbench flags it.

Fills
-----

The prefetcher walks the span queue and, in every column group that a span
reaches, requests the rows that the span's pixels in that group can reach and
the slot's window holds. It also requests the INVALID rows of a pixel that is
replayed, because after a window move the span that reached those rows has
already been passed. No request is made to a slot in the cycle that re-tags
it.

The rows of a group are bounded by pieces of the span. Points are taken at
pixels 0, 4, 8, 12 and 15 of the span with the coordinate generator's own
interpolation, so every pixel between two points lies in the box of their
footprints, and a group takes the rows of every piece whose box reaches it.
The bound may include a row that no pixel of the group uses, but it never
leaves out one that a pixel uses. A span that straddles two groups therefore
asks each group only for the rows near its own part, where a bounding box of
the whole span asked both for all of them. On the 6-degree 4K frame of the
``rotation`` testbench run this cut the reads from 7,671 to 6,344 bursts
(0.80 to 0.66 beats per output pixel), against 5,928 for the exact union of
the pixel footprints.

A request is one 64-byte INCR burst of four beats on AXI ID 0. The fetch queue
keeps the slot, the tag and the row of every burst, at most 48 outstanding,
and pops the entry on RLAST. Because all bursts use one ID the data returns in
request order, and the entry at the head of the queue is the one the data
belongs to. ``fill_count`` of the slot is incremented when the request is
queued and decremented when the row turns VALID, so it counts fills both
outstanding on AXI and waiting in the fill buffer.

Each beat holds one row of one block, which is two bank words of six samples
in the two banks of the row's parity pair. The fill scheduler writes each word
on its own, in a cycle when the gather in the bank address stage (stage 2
below), the only stage that addresses the SRAMs, does not use that bank. The
six-cycle tracking window makes that stage's use known exactly. In each cycle it writes at most one word
to an even bank and one to an odd bank, each time the oldest buffered word
whose bank is free, so a word held by a gather does not hold back the words of
other rows behind it. Beats still leave the buffer in arrival order, and a row
turns VALID when its last beat leaves, which is never before all eight of its
words are written. ``m_axi_rready`` is low while the fill buffer has no room
for a beat.

Gathers have priority over fill words. Once the fill buffer is full, which is
when ``m_axi_rready`` drops, a gather whose footprint uses the bank of the
oldest buffered word is held for that cycle, so the window drains of that bank
within six cycles and the word is written. The buffer holds eight beats, and
the beat in the read data input register counts as one of them.

Gathers
-------

A gather looks up the slot of each lane's column group. It hits when the tag
matches plane and group, the window holds both footprint rows, and both rows
are VALID. A footprint that straddles two column groups needs both slots to
hit. A hit goes through six stages from the issue register, which holds the
registered source coordinate, to the tap register. An input buffer, a decode
register and the lookup register stand before issue, so a pixel group takes
eight to nine cycles from the cache's input to its taps.



=====  ===========================================
Stage  Work
=====  ===========================================
1      tag lookup and bank select
2      bank address
3      SRAM read
4      crossbar
5      sample select
6      tap register
=====  ===========================================

A gather issues only when the buffer behind the tap register has room for
every gather already in flight plus the new one. The stages therefore never
stall, and the tracking window of the fill scheduler is exact. ``hit_count``
of the slot rises by one per lane at issue and falls when that lane's taps are
captured in stage 6.

Replay and window move
----------------------

A lane that misses holds nothing. It stays in the coordinate register and
looks up again in the next cycle. When the tag does not cover the lane (other
group, other plane, or a footprint outside the window), the slot is re-tagged
for it as soon as the re-tag rule allows, with the new top placed by the
direction rule of Slot allocation. While the lowest waiting lane holds a
moved window, the window's other INVALID rows in the direction of the move are
requested one per cycle, as ordinary requests from INVALID. A move within one group is a
re-tag like any other and sets every row INVALID, since the bank addresses of
the rows change with the top.

Re-tag
------

A slot may be re-tagged, or its window moved, only when ``hit_count`` is zero
and ``fill_count`` is zero. A re-tag sets ``tag_valid`` and the new tag and
every row of the slot to INVALID in one cycle.

Two lanes
---------

The lanes of one cycle are looked up together when they fit: lanes that map to
different slots always fit, and lanes of the same slot fit when they are in
the same group and one window holds all their footprint rows. When they do
not fit, the lanes are gathered one at a time, the lowest lane first. The
later lane waits in the coordinate register until the earlier one has issued,
and the earlier lane's ``hit_count`` holds the window until its taps are
captured. Lanes that would read two different addresses of one bank in the
same cycle are split the same way. With adjacent pixels at unit scale a cycle
reads at most three rows and two words per row, which never puts two
addresses in one bank, so the split only costs rate when adjacent pixels lie
far apart in the source, as under a strong zoom out.

With three lanes, the lane group of pixels 15, 16 and 17 of a span holds
lanes of two spans. The group is decoded as soon as its first span is
tracked. Its lanes of that span are looked up and issued at once, and its
lanes of the next span wait, with no lookup and no miss, until the walk has
pushed that span into tracking. A span leaves tracking when its own last
pixel has issued. So a straddling group never waits for slots that only its
older span can free, whatever the number of column groups a span covers.
The Murphi models have no span tracking and do not cover this wait.

Frame start
-----------

At frame start every ``tag_valid`` and every row state is cleared. The clear
waits until the last pixel of the previous frame has reached the tap register
and every fill is written, that is, the fetch queue and the fill buffer are
empty. The first prefetch of the new frame follows the clear.

Model checking
--------------

Both models are in ``model/`` and ``make model`` runs them with Rumur. It
generates the verifier, compiles it with ``cc -O2 -mcx16 -pthread``, runs it
on two threads and fails on any error or on a run longer than 300 s. It then
runs every model once more with one protocol rule switched off and requires
each of these fault runs to fail on the expected property. Output is left in
``build/murphi/`` with a summary in ``summary.txt``. The whole target takes
about 3.5 minutes when run serially, most of it in the two nominal runs and
the two-lane fault run, whose liveness check needs the full state space.

The message model (``cache_messages.m``) treats every fill and gather step as
a separate event that may interleave with any other. Fill requests are
nondeterministic, so a request may come from the span prefetch, from a
bounding box that reaches a row the group never uses, or from a replay. The
pipeline model (``cache_pipeline.m``) runs the stated stage timing cycle by
cycle with all the tables, the fill buffer, the banks and two lanes. Its
only free choices are the coordinates of each lane pair and the word parities
their footprints read, whether a read beat arrives and whether the stream sink
takes a set of taps.

The fill scheduler of the pipeline model is the design's. A beat holds one
word of each parity, and each parity writes its oldest unwritten word whose
bank is free of the gather that reaches the SRAM with it (the design checks
that gather in its bank address stage), so a word may be written ahead of the
head beat. The beat in the read data input register is the
youngest entry of the buffer. Beats leave in arrival order once both words are
written, a row turns VALID when its last beat leaves, the read data channel is
ready while the buffer has room at the start of the cycle, and gathers are held
only while the buffer is full.

======================  ==================  ==================
Size                    Message model       Pipeline model
======================  ==================  ==================
Slots                   2                   1
Groups (plane, column)  2                   2
Source rows             4                   4
Window rows             3                   3
Window tops             2                   2
Banks                   none                4 (row modulo 2, parity)
Outstanding fills       2                   2
Fill buffer             1 fill              2 beats
Words per fill          1                   2 beats of 2 words
Gathers in flight       1                   4 tap sets
Lanes                   1                   2
Pixels per frame        3                   2 lane pairs
States                  1,191,192           204,995
Run time (2 threads)    44 to 45 s          37 to 47 s
======================  ==================  ==================

The message model also carries a per-row slot offset that changes at any
time, so two groups can meet in one slot. Both models start a new frame after
every completed one.

The models check the following.

- Ownership: every fill outstanding or buffered belongs to the current tag of
  its slot, and a bank write never lands in a slot re-tagged since its
  request (both models).
- Data: a VALID row holds its own source row and a gather reads the rows of
  its own tag (both models). In the pipeline model this holds for every word
  of the row, and a fill word never changes a row that a gather between
  lookup and SRAM read will read.
- Order: a REQUESTED row has exactly one fill outstanding or buffered and any
  other row none, and ``fill_count`` and ``hit_count`` equal the fills and
  lanes they stand for (both models).
- Pipeline: no bank is read and written in one cycle, the buffer behind the
  tap register never overflows, and no slot is re-tagged under a gather in
  flight (pipeline model).
- Progress: from every reachable state the frame can still complete (Rumur
  liveness), and no state is stuck (Rumur deadlock detection).

What the models leave out:

- Sizes are cut down as in the table. A window of 3 rows moved in steps of 1
  stands for a window of 16 rows moved in steps of 4.
- The pipeline model runs 2 lane pairs per frame, not 3. With 3 pairs the
  out-of-order writes took it to about 1.45 million states, and the liveness
  check was still running after 240 s, so sequences that need a third pair in
  flight are left out.
- Fill order is built into both models as one queue, so order is checked only
  through the request and count invariants above.
- In the pipeline model every footprint covers both row classes, and one slot
  with a 3-row window leaves at most one row waiting for a fill while a gather
  is in flight. The words written ahead of the head are therefore the other
  parity's words of later beats of the head's own row. A word of a younger row written ahead
  of the head, which the design does when the row classes differ, is checked
  by the unit testbench only.
- A lane pair reads one set of word parities for both lanes.
- The progress check is Rumur liveness, which asks only that completion stays
  reachable. It does not prove that every schedule completes, so a fill
  starved forever by gathers is not covered. The full-buffer hold is modelled,
  but the pipeline model requests only the rows the waiting lanes need, so a
  full buffer never meets a lane that hits and the hold never acts. A variant
  with a free request of the lowest INVALID row ahead of the lanes reached it,
  at 634,407 states and 230 s for the nominal run, and its two-lane fault run
  ran past 300 s, so it is not part of ``make model``.
- Gathers that read two addresses of one bank in one cycle, and footprints
  that straddle two column groups, are not modelled. The pipeline model has
  one slot and every footprint reads both of its rows.
- The pipeline model prefetches only from the coordinate register and does not
  model bounding-box requests. The message model covers those.
- AXI errors and core reset with reads outstanding are outside both models.

Counterexamples
---------------

Every fault run gives a counterexample, and each one is the reason for the
rule it switches off. The traces below are from one run of ``make model``.
With two threads the verifier may report another trace of the same fault.

===========================  ======================  ================================================
Rule switched off            Property that failed    Trace and decision
===========================  ======================  ================================================
re-tag waits for fills       ownership               A span's bounding box requests a row no pixel of
(message model)                                      the group uses. The group's last gather
                                                     completes and the next pixel moves the window
                                                     while that fill is outstanding. Decision:
                                                     re-tag waits for ``fill_count`` zero.
re-tag waits for hits        window of a gather      A later pixel, of another group or another
(message model)              in flight               window, re-tags the slot while a gather that
                                                     hit it is in flight. Decision: re-tag waits
                                                     for ``hit_count`` zero.
window moves                 deadlock                The group's pixels need rows 0 to 3 and a window
(message model)                                      holds 3. Without a move inside a group the last
                                                     pixel waits forever. Decision: a pixel outside
                                                     its window moves it.
requested state              order                   Two requests for one row are queued before its
(message model)                                      fill returns. Decision: a row is requested only
                                                     from INVALID.
frame start drains           ownership               A bounding-box fill is still outstanding after
(message model)                                      the last pixel, and frame start clears the tag
                                                     it belongs to. Decision: frame start waits for
                                                     the fetch queue and fill buffer to be empty.
fill waits for the bank      bank read and written   A fill word for row 2 is written in the cycle a
(pipeline model)             in one cycle            gather of rows 0 and 1 reads the same bank.
                                                     Decision: no fill word to a bank that the
                                                     gather in the bank address stage uses.
beat leaves when written     data                    A gather of rows 0 and 1 reads the even words
(pipeline model)                                     when beat 0 of row 2 arrives. Its odd word is
                                                     written and the beat leaves, beat 1 follows in
                                                     full and row 2 turns VALID without the even
                                                     word of beat 0. Decision: a beat leaves only
                                                     with both words written.
issue needs credit           buffer behind the tap   With the sink not ready, gathers keep issuing
(pipeline model)             register overflows      and a set of taps has nowhere to go. Decision:
                                                     issue only with room for every gather in flight.
lanes one at a time          liveness                Lane 0 needs rows 0 and 1 and lane 1 rows 2
(pipeline model)                                     and 3 of the same group. Each lane moves the
                                                     window in turn and the pair never hits together.
                                                     Decision: the two-lane rule above.
re-tag waits for hits        no re-tag under a       The next lane pair of the group needs a window
(pipeline model)             gather in flight        one row lower and moves it while the previous
                                                     pair is in stage 2.
re-tag waits for fills       ownership               The prefetcher requests a row of the old window
(pipeline model)                                     for lane 0, then the pair moves the window while
                                                     that fill is outstanding.
===========================  ======================  ================================================

The first run of the pipeline model also failed its liveness property with
the rules intact. The frame start there cleared the pixel count in the same
cycle that completed the frame, so the completed state was never visible.
This was a fault of the model, not of the protocol, and frame start now takes
its own cycle in the model as it does in the design.

Cases for the testbench
-----------------------

Each case runs at full size and its output must match the reference model.

#. Group wider than a window: 60 degrees of roll so that one group's pixels
   need source rows 3 to 18. The frame must complete.
#. Unused bounding-box row: a mapping whose span bounding box reaches row 13
   of group 0 while no pixel of group 0 uses it, with the AXI slave holding
   that burst for 1,000 cycles so group 16 wants slot 0 first. A testbench
   assertion fails when a fill word is written to a slot whose tag differs
   from the tag its request carried.
#. Re-tag under a gather in flight: a 1080p run (40 groups a row) in which
   group 16 needs slot 0 in the cycle after the last hit of group 0, with no
   backpressure.
#. Repeated requests: three spans reaching the same row while its fill is
   outstanding. The AXI slave model fails on a second burst to an address
   whose first burst is still outstanding.
#. Frame start with a fill outstanding: the slave holds the last
   bounding-box burst of a frame past the last output beat, and the next
   frame starts at once.
#. Fill writes against gathers: a 4K luma run at 2 degrees of roll with a
   150-cycle read latency. An assertion on the SRAM wrappers fails when one
   bank sees a read and a write request in one cycle.
#. Backpressure: a 4K run with ``m_axis_tready`` low for long random periods
   and fills arriving throughout. An assertion fails if a pipeline stage
   holds its data for more than one cycle.
#. Two lanes in different windows: a mapping with a vertical step of 20
   source rows between adjacent output pixels (90 degrees of roll with an
   output focal length of 1/20 of the source focal length). The frame must
   complete.
