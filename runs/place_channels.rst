Channels from the congestion map
================================

The eight macros leave one channel between the two macro rows and one corridor through
both rows. All 1,024 read and write data pins face the channel, and the drain's bank
multiplexer sits where the channel meets the corridor. We judged each change on the
global route of the placed design (Metal2 to Metal5) and its congestion picture.

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow (tracks)
     - Tightest gcell
   * - channel 100 um, placement density 0.60
     - 7,019
     - 125%
   * - channel 140 um, density 0.40
     - 1,398
     - 126%
   * - channel 180 um
     - 3,201
     - 116%
   * - channel 140 um, channel held to 25% density in global placement only, read registers fenced along each macro's pin edge
     - 991
     - 100%
   * - channel 160 um
     - 502
     - 99%
   * - channel 160 um, 10 um halo, pad order of the integration notes
     - 596
     - 107%

At 100 um the placer filled the channel with logic and traffic dived through the 10 um
gaps between paired macros. At 180 um cells flooded the wider channel. A density limit
kept in the detailed placer emptied the channel completely (63,281 tracks), so the limit
applies to global placement only. We kept 160 um. The earlier rows ran on a trial
synthesis of about 20,000 cells.

The remaining hot spot is where the channel meets the corridor, where the 512 read data
bits converge. The first placement of the committed flow, with scan chains stitched,
shows it in this picture (white crosses are overflowing gcell edges):

.. image:: congestion_place.png

::

    Metal2          310207         61739           19.90%             0 /  7 / 224
    Metal3          550999        155569           28.23%             5 /  0 / 357
    Metal4          889031         80220            9.02%             0 /  2 / 93
    Metal5         1214034        170192           14.02%             1 /  0 / 101
    Total          2964271        467720           15.78%             6 /  9 / 775
    Tightest area (1987.2, 1123.2) (2016.0, 1152.0) um: 109% of what detailed routing can fill
