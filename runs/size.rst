=====================
Size and line count
=====================

The first synthesis of the whole RTL (synth-4, slow corner, scan cells
counted after the swap) gave 216,054 cells at four lines, against the
planned 105,000. Runs of the same RTL at three and two lines gave 182,303
and 144,696 cells. The line count is the design's sizing parameter, so it
was set to two, the value nearest 105,000, and the RTL still builds at three
and four.

.. list-table::
   :header-rows: 1

   * - Lines
     - Cells
     - Area with SRAMs
   * - 4
     - 216,054
     - 4.88 mm2
   * - 3
     - 182,303
     - not recorded
   * - 2
     - 144,696 (140,658 after the fixes of place-2c)
     - 3.96 mm2

The excess over the plan comes from the rotation lanes (about 7,600 cells
each against the planned 3,250, mostly the four 12 x 12 sample products and
the coefficient arithmetic), the receive engines (37,085 cells against
22,000, because each engine keeps its radicand, root, remainder and constant
in registers) and a 20-entry output FIFO of flip-flops (6,077 cells).

Cells by unit at two lines, from ``build/synth/cells.rpt`` of place-2c::

    unit                  cells  buf/inv    flops  gates  srams     area_um2
    receive engines       37085     7298     7488      0      0       644420
    delay gather          13702     5584      966     10      0       164360
    rotation lanes        62856     5428     5512      8      0       815272
    output FIFO            6077     2171     1361      1      0       108621
    line buffers           6303     2048     1528      8     12      1925649
    total                140658    25758    20960     38     12      3955542

Not checked: whether sign-off's gate simulation and the DRC and LVS decks fit
this machine's memory at 160,000 placed cells. The machine notes give 31 GB
at 145,000 cells for a whole IHP run.
