Sign-off layout checks of run D1
================================

Run D1 is R12's global route taken through the detailed router without an iteration cap, which
converged in its eighth iteration (routing record, run D1), with the flow of commit ``2c2ed96``
and the frozen RTL of ``ae7cc16``. Its fill, DEF and GDS (by ``scripts/write_gds.py``) were
judged by ``signoff run signoff/kadina.toml --only routing,drc,lvs`` (seven jobs), which ended
``SIGNOFF FAIL`` only because the pending rows of the three checks no longer had a miss under
them:

::

    FAIL  lvs          7 of 8 items passed, 554 s
            fail pending/*: nothing fails under the pending row kadina:lvs: remove the row
    FAIL  routing      5 of 6 items passed, 2173 s
            fail pending/*: nothing fails under the pending row kadina:routing: remove the row
    FAIL  drc          3 of 4 items passed, 2366 s
            fail pending/*: nothing fails under the pending row kadina:drc: remove the row
            note: the deck ran on 198 of the die's 989 windows; --seed draws others
            note: 128644 markers lie in 17 rules that stock blocks break too, and are not judged

Every item of the three checks passed:

- routing: no open among 186,126 signal nets, no rule marker, no short, nothing outside the die
  and nothing above M7 (R12 after three iterations: 11,418 markers and 1,051 shorts);
- drc: the GDS holds every wire, via, pin and cell of the database, and the deck's 258 rules
  found no judged marker on the 198 windows it drew (W6: 18 rules failed);
- lvs: no short, no open among 186,128 nets, every n-well tapped, no drawing on the device
  layers over the cells, every one of the 1,307 ports labelled on its pin (W6: 5,163 shorts).
  The kit has no LVS deck, so the check traces the GDS's metal and vias to the cells' pins and
  extracts no device; the macros are black boxes taken as their LEF pins.

The drc check ran on a sample of 198 of 989 windows, as it does by default; the other windows
were not checked in this run. Timing, clocks, electrical and power were not run on D1, whose
netlist is R12's: the ECO stage repairs it (run D1E).
