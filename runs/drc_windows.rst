Deck-check windows after release 1.7
====================================

The deck check draws 36 windows of about 10 um a run, and the seed chooses
which. Its draw favours windows that hold more signal wires. This record
counts what the runs so far drew on the three base layouts, release 1.4's
``g1125`` and ``g1250`` and the compact derivative, and lists the windows
that no run drew with what each holds. Those windows were not checked by the
deck. The layouts are those of release 1.7 (final DEFs in the run record
"Release 1.7").

Compact derivative
------------------

On the derivative's layout in ``build/g1125-compact`` (final DEF
80c23ea0c7f07d99..., checked before the runs), ``signoff run
signoff/compact.toml --only drc --seed N`` ran for seeds 7 to 37, each into
``build/g1125-compact/signoff/drc_seedN``, at 3 threads, four side by side,
355 to 483 s each. Seeds 1 to 6 had run before at 1 thread (974 to 1,090 s);
seed 7's earlier folder was not kept, so it ran again. Every run passed the
deck. ``make drc-windows VARIANT=compact`` counted the windows over the
recording run ``record`` and seeds 1 to 37, in seed order
(``runs/figures/compact/drc_windows.txt``):

===================== =========================
Seeds                 new windows
===================== =========================
``record``            36
1 to 5                23, 15, 9, 9, 6
6 to 10               8, 2, 4, 2, 5
11 to 15              1, 2, 3, 2, 1
16 to 20              0, 0, 0, 0, 1
21 to 25              0, 0, 2, 0, 0
26 to 30              2, 0, 1, 0, 0
31 to 35              1, 0, 0, 0, 1
36 to 37              1, 0
drawn                 137 of 150, 91.3%
===================== =========================

Seeds 16 to 18 were the first three in a row to add no window (128 drawn),
and seeds 32 to 34 the first three after seed 29 (135 drawn), which is where
the runs were to stop. Seeds 35 to 37 were already running and 35 and 36
each added one, so three empty seeds do not show that the draw has reached
every window it can. The map, north at the top, one character a window
(``#`` drawn)::

  #.####.##.####.
  #.####.########
  #.#############
  ###############
  ##############.
  #############..
  ##############.
  ##############.
  ##############.
  ###############

Windows that no run drew
------------------------

``make undrawn-windows`` (``scripts/undrawn_windows.py``) reads each map and
the layout's final DEF. A window's region is the one that covers most of it:
macro interior (inside a memory's outline), channel (the accumulator row
outside its macros), lane band (west of the band's east edge and south of the
row) or east region (east of the band's edge, outside its memories). Its
signal wire shapes are the wire segments, vias and patches of the DEF's nets
of ``USE SIGNAL`` that touch it (a shape over two windows counts in both;
clock and supply nets are left out). The count over the whole DEF equals
its number of routing statements on signal nets (651,261 for ``g1125``).

=================== ============= ============= =============
Windows not drawn   ``g1125``     ``g1250``     derivative
=================== ============= ============= =============
macro interior      26 of 45      25 of 45      13 of 46
channel             1 of 18       0 of 18       0 of 13
lane band           0 of 77       0 of 77       0 of 60
east region         4 of 36       4 of 36       0 of 31
all                 31 of 176     29 of 176     13 of 150
signal wire shapes  median 206    median 176    median 81
a window not drawn  (0 to 1,076)  (0 to 1,273)  (0 to 812)
the same, drawn     median 4,888  median 4,755  median 5,592
=================== ============= ============= =============

Every lane band window has been drawn on all three layouts, and every
channel and east-region window of the derivative. What is left lies over the
memories: the accumulators of the row (13, 13 and 6 windows) and the profile
store at the east edge (12, 11 and 7), with the dirty-state memory's windows
on the released layouts. The windows over the profile store's east half hold
no signal wire at all, only the memory and the supply grid; the windows over
the accumulators hold 81 to 1,076 signal wire shapes. On the released
layouts the channel window (2,10) of ``g1125`` at the north edge (442
shapes) and the east-region windows (13,10), (14,1), (15,0) and (15,1) (18
to 855 shapes over both grades) are left too.

``g1125``, release 1.4's layout (maps of release 1.4's runs, release run and
seeds 1 to 29, in ``runs/figures/g1125/drc_windows.txt``; listing
``runs/figures/g1125/undrawn_windows.txt``)::

  g1125: 145 of 176 windows drawn, 31 not drawn; 651261 signal wire shapes in the DEF
  signal wire shapes a window: drawn median 4888 (range 0 to 11478), not drawn median 206 (range 0 to 1076)
    macro interior   45 windows,  26 not drawn
    channel          18 windows,   1 not drawn
    lane band        77 windows,   0 not drawn
    east region      36 windows,   4 not drawn
  not drawn (column,line from the south-west; x, y of the window in um; region, its share and the other regions over 10%; signal wire shapes):
     1, 7  x    9.9 to   19.7, y  63.9 to  73.0  macro interior 90%; over accumulator; 298 shapes
     1, 8  x    9.9 to   19.7, y  73.0 to  82.2  macro interior 99%; over accumulator; 136 shapes
     1, 9  x    9.9 to   19.7, y  82.2 to  91.3  macro interior 99%; over accumulator; 206 shapes
     1,10  x    9.9 to   19.7, y  91.3 to 100.4  macro interior 77%; channel 23%; over accumulator; 83 shapes
     2,10  x   19.7 to   29.6, y  91.3 to 100.4  channel 51%; macro interior 49%; over accumulator; 442 shapes
     4, 7  x   39.4 to   49.3, y  63.9 to  73.0  macro interior 90%; over accumulator; 668 shapes
     4, 8  x   39.4 to   49.3, y  73.0 to  82.2  macro interior 99%; over accumulator; 482 shapes
     4,10  x   39.4 to   49.3, y  91.3 to 100.4  macro interior 77%; channel 23%; over accumulator; 373 shapes
     6, 8  x   59.1 to   69.0, y  73.0 to  82.2  macro interior 87%; channel 13%; over accumulator; 652 shapes
     6,10  x   59.1 to   69.0, y  91.3 to 100.4  macro interior 68%; channel 32%; over accumulator; 907 shapes
     7,10  x   69.0 to   78.8, y  91.3 to 100.4  macro interior 64%; channel 36%; over accumulator; 1076 shapes
     9, 7  x   88.7 to   98.5, y  63.9 to  73.0  macro interior 90%; over accumulator; 384 shapes
     9, 8  x   88.7 to   98.5, y  73.0 to  82.2  macro interior 99%; over accumulator; 236 shapes
     9, 9  x   88.7 to   98.5, y  82.2 to  91.3  macro interior 99%; over accumulator; 115 shapes
    12,10  x  118.2 to  128.1, y  91.3 to 100.4  macro interior 66%; east region 34%; over dirty-state memory; 95 shapes
    13,10  x  128.1 to  137.9, y  91.3 to 100.4  east region 73%; macro interior 27%; over dirty-state memory; 32 shapes
    14, 1  x  137.9 to  147.8, y   9.1 to  18.3  east region 72%; macro interior 28%; over profile store; 727 shapes
    14, 2  x  137.9 to  147.8, y  18.3 to  27.4  macro interior 81%; east region 19%; over profile store; 253 shapes
    14, 3  x  137.9 to  147.8, y  27.4 to  36.5  macro interior 81%; east region 19%; over profile store; 68 shapes
    14, 4  x  137.9 to  147.8, y  36.5 to  45.7  macro interior 81%; east region 19%; over profile store; 56 shapes
    14, 9  x  137.9 to  147.8, y  82.2 to  91.3  macro interior 81%; east region 19%; over profile store; 302 shapes
    14,10  x  137.9 to  147.8, y  91.3 to 100.4  macro interior 69%; east region 31%; over profile store; 243 shapes
    15, 0  x  147.8 to  157.6, y   0.0 to   9.1  east region 100%; 796 shapes
    15, 1  x  147.8 to  157.6, y   9.1 to  18.3  east region 69%; macro interior 31%; over profile store; 66 shapes
    15, 2  x  147.8 to  157.6, y  18.3 to  27.4  macro interior 89%; east region 11%; over profile store; 0 shapes
    15, 3  x  147.8 to  157.6, y  27.4 to  36.5  macro interior 89%; east region 11%; over profile store; 0 shapes
    15, 4  x  147.8 to  157.6, y  36.5 to  45.7  macro interior 89%; east region 11%; over profile store; 0 shapes
    15, 5  x  147.8 to  157.6, y  45.7 to  54.8  macro interior 89%; east region 11%; over profile store; 0 shapes
    15, 6  x  147.8 to  157.6, y  54.8 to  63.9  macro interior 89%; east region 11%; over profile store; 0 shapes
    15, 7  x  147.8 to  157.6, y  63.9 to  73.0  macro interior 89%; east region 11%; over profile store; 0 shapes
    15, 9  x  147.8 to  157.6, y  82.2 to  91.3  macro interior 89%; east region 11%; over profile store; 0 shapes

``g1250``, release 1.4's layout (the same runs, ``runs/figures/g1250/``)::

  g1250: 147 of 176 windows drawn, 29 not drawn; 630166 signal wire shapes in the DEF
  signal wire shapes a window: drawn median 4755 (range 0 to 11937), not drawn median 176 (range 0 to 1273)
    macro interior   45 windows,  25 not drawn
    channel          18 windows,   0 not drawn
    lane band        77 windows,   0 not drawn
    east region      36 windows,   4 not drawn
  not drawn (column,line from the south-west; x, y of the window in um; region, its share and the other regions over 10%; signal wire shapes):
     1, 7  x    9.9 to   19.7, y  63.9 to  73.0  macro interior 90%; over accumulator; 330 shapes
     1, 8  x    9.9 to   19.7, y  73.0 to  82.2  macro interior 99%; over accumulator; 162 shapes
     1, 9  x    9.9 to   19.7, y  82.2 to  91.3  macro interior 99%; over accumulator; 171 shapes
     1,10  x    9.9 to   19.7, y  91.3 to 100.4  macro interior 77%; channel 23%; over accumulator; 112 shapes
     4, 7  x   39.4 to   49.3, y  63.9 to  73.0  macro interior 90%; over accumulator; 654 shapes
     4, 8  x   39.4 to   49.3, y  73.0 to  82.2  macro interior 99%; over accumulator; 307 shapes
     4,10  x   39.4 to   49.3, y  91.3 to 100.4  macro interior 77%; channel 23%; over accumulator; 290 shapes
     6, 8  x   59.1 to   69.0, y  73.0 to  82.2  macro interior 87%; channel 13%; over accumulator; 715 shapes
     6,10  x   59.1 to   69.0, y  91.3 to 100.4  macro interior 68%; channel 32%; over accumulator; 1055 shapes
     7,10  x   69.0 to   78.8, y  91.3 to 100.4  macro interior 64%; channel 36%; over accumulator; 1273 shapes
     9, 7  x   88.7 to   98.5, y  63.9 to  73.0  macro interior 90%; over accumulator; 293 shapes
     9, 8  x   88.7 to   98.5, y  73.0 to  82.2  macro interior 99%; over accumulator; 339 shapes
     9, 9  x   88.7 to   98.5, y  82.2 to  91.3  macro interior 99%; over accumulator; 262 shapes
    12,10  x  118.2 to  128.1, y  91.3 to 100.4  macro interior 66%; east region 34%; over dirty-state memory; 231 shapes
    13,10  x  128.1 to  137.9, y  91.3 to 100.4  east region 73%; macro interior 27%; over dirty-state memory; 18 shapes
    14, 1  x  137.9 to  147.8, y   9.1 to  18.3  east region 72%; macro interior 28%; over profile store; 389 shapes
    14, 2  x  137.9 to  147.8, y  18.3 to  27.4  macro interior 81%; east region 19%; over profile store; 133 shapes
    14, 3  x  137.9 to  147.8, y  27.4 to  36.5  macro interior 81%; east region 19%; over profile store; 60 shapes
    14, 9  x  137.9 to  147.8, y  82.2 to  91.3  macro interior 81%; east region 19%; over profile store; 389 shapes
    14,10  x  137.9 to  147.8, y  91.3 to 100.4  macro interior 69%; east region 31%; over profile store; 176 shapes
    15, 0  x  147.8 to  157.6, y   0.0 to   9.1  east region 100%; 855 shapes
    15, 1  x  147.8 to  157.6, y   9.1 to  18.3  east region 69%; macro interior 31%; over profile store; 19 shapes
    15, 2  x  147.8 to  157.6, y  18.3 to  27.4  macro interior 89%; east region 11%; over profile store; 0 shapes
    15, 3  x  147.8 to  157.6, y  27.4 to  36.5  macro interior 89%; east region 11%; over profile store; 0 shapes
    15, 4  x  147.8 to  157.6, y  36.5 to  45.7  macro interior 89%; east region 11%; over profile store; 0 shapes
    15, 5  x  147.8 to  157.6, y  45.7 to  54.8  macro interior 89%; east region 11%; over profile store; 0 shapes
    15, 6  x  147.8 to  157.6, y  54.8 to  63.9  macro interior 89%; east region 11%; over profile store; 0 shapes
    15, 7  x  147.8 to  157.6, y  63.9 to  73.0  macro interior 89%; east region 11%; over profile store; 0 shapes
    15, 9  x  147.8 to  157.6, y  82.2 to  91.3  macro interior 89%; east region 11%; over profile store; 0 shapes

Compact derivative (``runs/figures/compact/``)::

  g1125-compact: 137 of 150 windows drawn, 13 not drawn; 661698 signal wire shapes in the DEF
  signal wire shapes a window: drawn median 5592 (range 0 to 11413), not drawn median 81 (range 0 to 812)
    macro interior   46 windows,  13 not drawn
    channel          13 windows,   0 not drawn
    lane band        60 windows,   0 not drawn
    east region      31 windows,   0 not drawn
  not drawn (column,line from the south-west; x, y of the window in um; region, its share and the other regions over 10%; signal wire shapes):
     1, 7  x    9.8 to   19.6, y  64.3 to  73.4  macro interior 99%; over accumulator; 330 shapes
     1, 8  x    9.8 to   19.6, y  73.4 to  82.6  macro interior 99%; over accumulator; 300 shapes
     1, 9  x    9.8 to   19.6, y  82.6 to  91.8  macro interior 77%; channel 23%; over accumulator; 81 shapes
     6, 8  x   58.8 to   68.6, y  73.4 to  82.6  macro interior 99%; over accumulator; 410 shapes
     6, 9  x   58.8 to   68.6, y  82.6 to  91.8  macro interior 77%; channel 23%; over accumulator; 651 shapes
     9, 9  x   88.2 to   98.0, y  82.6 to  91.8  macro interior 59%; channel 41%; over accumulator; 812 shapes
    13, 4  x  127.4 to  137.2, y  36.7 to  45.9  macro interior 82%; east region 18%; over profile store; 244 shapes
    14, 1  x  137.2 to  147.0, y   9.2 to  18.4  macro interior 89%; east region 11%; over profile store; 0 shapes
    14, 2  x  137.2 to  147.0, y  18.4 to  27.5  macro interior 89%; east region 11%; over profile store; 0 shapes
    14, 3  x  137.2 to  147.0, y  27.5 to  36.7  macro interior 89%; east region 11%; over profile store; 0 shapes
    14, 4  x  137.2 to  147.0, y  36.7 to  45.9  macro interior 89%; east region 11%; over profile store; 0 shapes
    14, 5  x  137.2 to  147.0, y  45.9 to  55.1  macro interior 89%; east region 11%; over profile store; 0 shapes
    14, 9  x  137.2 to  147.0, y  82.6 to  91.8  macro interior 76%; east region 24%; over profile store; 0 shapes

The maps of the released layouts are those that ``make drc-windows`` printed
at release 1.4 (run record "Release 1.4"). Those runs' folders are not kept,
so the maps were copied from that record and not counted again. No run was
made on revision 1's or revision 2's layouts for this record.
