# RTL comparison with the first stitch

Sign-off's RTL comparison runs with `scan_en` at 0, where no scan flop
selects its SI pin, so the scan chain order cannot change what it compares.
Its verdict changes all the same once the tree stage has re-stitched the
chains by clock arrival (run rtl-p10). `first_stitch.tcl` writes a copy of a
database in which every SI pin is back on the QN net of its predecessor in
the chains as first stitched (`scan_chains.txt` of the results), and the
comparison is then run on that copy.

The script records the driver of every other input pin before and after and
fails (FLW-0993) if any of them changed, so the copy and the layout differ
in SI nets alone. The chain-link hold cells are left in the copy with no
load.

| target | what it does |
| --- | --- |
| `make rtl-first-stitch` | the copy of `STITCH_DB` (default the final database) in `STITCH_DIR`, then `signoff run --only rtl` on it |
| `make rtl-first-stitch-bad` | the same copy with one flop's D pin moved as well, which the script must refuse |

The comparison's own verdict is read from its output. The pending rows list
the first-stitch run as the stand-in for the comparison, not as a pass.
