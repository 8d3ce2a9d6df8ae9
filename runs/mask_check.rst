Mask check of the metal-only release
====================================

Release 1.3 is built from the spare cells on release 1.2's routed database,
so only mcon, the five metals and their vias may differ between the two
GDS files. ``make mask-check`` compares them with scripts/mask_diff.py and
writes the hand-off's mask list to build/masks/mask_list.rpt. The two files
are MASK_BEFORE (build/flow/larache_rx.gds) and MASK_AFTER
(build/eco_slip_clear/flow/larache_rx.gds), and either can be set on the
make command line, so the same target runs on the ECO flow's trial with one
spare cell joined.

Comparison
----------

Every layer and datatype that holds a shape or a label in either file is
compared and listed, with its changed area in um2 and its count of changed
labels (0 where it is unchanged). Layer names are read at run time from the
kit's layer properties (sky130A.lyp), the platform's layer properties
(sky130hd.lyp) and the platform's technology file (the LEF/DEF layer map in
sky130hd.lyt), where the first file to name a layer wins. The one layer
that none of them names is 14/0, on which the LEF/DEF reader puts the DEF's
placement blockages (PLACEMENT_BLK). The make include gives it to the
check.

The check first diffs the two hierarchies, cell by cell and matched by
name, ignoring net and instance names. Each shape, label or instance found
in one file only gives a window, its bounding box on each layer, and the
windows of a changed cell are carried up through its placements to the
top. The two flattened layers are then XORed within the windows, where
labels are compared by string and position. A layer without a window has
no difference, so its XOR is empty. Where windows cover more than a quarter
of the block, that layer is XORed whole in deep mode with four threads, and
``--deep`` does so for every layer.

The verdict is MASK CHECK FAIL, with exit code 1, when any of these holds:

- a base layer differs, in area or in a label
- a layer is in none of the layer files, or is named there but is neither
  base nor ECO (pad or rdl, for example)
- a file is missing or cannot be read, or the top cell is missing from
  either file
- a file holds a top cell other than larache_rx, or the database units
  differ

Cells found in one file only, and cells whose content differs, are listed
but do not fail the check by themselves, because whatever they add at
their placements is already in the XOR. The report names the ECO layers
that changed, and its mask list holds the layers whose drawing purpose
changed. A change only on a pin or label purpose is listed among the
changed layers but makes no mask.

Layers
------

A layer's class follows from its name. mcon, met1 to met5, via and via2 to
via4 are ECO layers, in every purpose, and so are the mask layers that the
kit derives from them (cctm1, cmm1 to cmm5, cviam to cviam4). Everything
below mcon is base: the wells, diff, tap, poly, every implant and
threshold layer, npc, licon1, li1, the kit's mask layers for them, and
the markers that the cells and macros draw (areaid, prBoundary, boundary,
text, PLACEMENT_BLK). The layers in release 1.2's GDS are:

=====================  ======  =====
layer                  GDS     class
=====================  ======  =====
PLACEMENT_BLK          14/0    base
cfom.maskAdd           22/21   base
cfom.maskDrop          22/22   base
cp1m.maskDrop          33/42   base
cp1m.maskAdd           33/43   base
nwell.label            64/5    base
nwell.pin              64/16   base
dnwell.drawing         64/18   base
nwell.drawing          64/20   base
pwell.label            64/59   base
tap.label              65/5    base
diff.drawing           65/20   base
tap.drawing            65/44   base
poly.label             66/5    base
poly.short             66/15   base
poly.drawing           66/20   base
licon1.drawing         66/44   base
poly.model             66/83   base
li1.label              67/5    base
li1.pin                67/16   base
li1.drawing            67/20   base
mcon.drawing           67/44   ECO
met1.label             68/5    ECO
met1.pin               68/16   ECO
met1.drawing           68/20   ECO
via.drawing            68/44   ECO
met2.label             69/5    ECO
met2.pin               69/16   ECO
met2.drawing           69/20   ECO
via2.drawing           69/44   ECO
met3.label             70/5    ECO
met3.pin               70/16   ECO
met3.drawing           70/20   ECO
via3.drawing           70/44   ECO
met4.label             71/5    ECO
met4.drawing           71/20   ECO
via4.drawing           71/44   ECO
met5.label             72/5    ECO
met5.pin               72/16   ECO
met5.drawing           72/20   ECO
hvtp.drawing           78/44   base
areaid.core            81/2    base
areaid.standardc       81/4    base
areaid.diode           81/23   base
text.drawing           83/44   base
nsdm.drawing           93/44   base
psdm.drawing           94/20   base
npc.drawing            95/20   base
pwell.pin              122/16  base
boundary               235/0   base
prBoundary.boundary    235/4   base
boundary               236/0   base
=====================  ======  =====

The cells draw no lvtn or hvi, which are base where they appear.

Results
-------

The runs below were made with the script and targets of commit e09ba94,
on release 1.2's GDS and DEF (GDS sha256 2b1dacb5cc41).
``make mask-check-bad`` moves cell _28801_ (nand2_1, at 2304.14, 1776.16
um) by 5 sites (2.3 um) in a copy of the DEF, streams the copy with
flow/gds.py as the flow streams its GDS, and passes only when the check
fails on that cell's base layers. It also checks
that release 1.2 against itself passes with no layer changed. The spare
cell row is a run by hand, not a target. Its DEF copy adds one L1M1_PR via
and a 1.38 um met1 wire on the open output X of
``spare_grid.cluster[0].buffer``, to stand in for the contact that joining
a spare adds. Run times are for the whole script, which reads each file in
3 to 5 s and spends 12 to 17 s on the hierarchical diff.

.. list-table::
   :header-rows: 1

   * - after file
     - verdict
     - layers changed (um2, labels)
     - masks changed
     - run time (s)
   * - release 1.2 itself
     - PASS
     - none
     - none
     - 18.6
   * - release 1.2's DEF streamed again
     - PASS
     - none
     - none
     - 22.0
   * - one cell moved by 5 sites
     - FAIL
     - base: diff 2.0492, poly 1.1324, licon1 0.8520, li1 1.8846,
       li1.pin 0.2890, nwell 1.2250, hvtp 2.0286, nsdm 1.1385, psdm 1.8009,
       npc 0.5106, areaid.standardc 3.7536, boundary 236/0 3.7536,
       nwell.pin and pwell.pin 0.0578 each, labels on li1 (10), nwell,
       pwell and text (2 each); ECO: met1.pin 0.1156, met1.label (4)
     - none
     - 25.9
   * - one spare output contacted (by hand)
     - PASS
     - ECO: mcon 0.0289, met1 0.2494 (li1 was XORed in its window and
       gave 0)
     - mcon, met1
     - 22.9
   * - release 1.3 (make mask-check)
     - FAIL
     - the ECO's GDS does not exist yet in this build
     - none
     - 0.5

With ``--deep`` the moved-cell pair gave the same area and label count on
every layer in 616 s, against 26 s within the windows. The check was also
run on small files made for the purpose, and it failed as it should on a
missing file, a file that is not GDS, an unknown layer (200/7), a pad layer
(76/20) and a missing top cell. A file with a via cell that the other one
lacks passed, with the cell listed and mcon among the changed layers.

The trial with one spare cell joined, whose contacts and wires come from
the router, is made by the ECO flow. It must pass with only mcon, metal and
via layers changed, and is run as
``make mask-check MASK_AFTER=PATH MASK_DIR=build/masks/trial``.

Limits
------

The check compares two GDS files and nothing else. It does not check that
the changes are the intended ones, so connectivity stays with LVS and the
ECO's rules with DRC, and the positions in the report only show where the
changes lie. Net and instance names, and the size and orientation of
labels, are not compared. The layer names and classes are only as right as
the layer files of the installed kit and platform, and layers that neither
file holds are not listed. A contact that the router drops on a spare pin
also draws its li1 pad (0.17 um square for L1M1_PR). That pad changes no
mask only where it lies wholly on the pin's own li1, and elsewhere the
check fails on li1, because li1 is then really changed. If the reader
numbers its blockage layer differently, the check fails on an unknown
layer until the make include is updated.
