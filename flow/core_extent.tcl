# ---------------------------------------------------------------------------
# core_extent.tcl : core area of a layout read from DEF
# ---------------------------------------------------------------------------
# A DEF holds no core area, and its reader takes the extent of the rows. The
# narrow gaps between the macros have no rows, so that extent stops short of
# the macros at the core's edges. The core is the extent of the rows and the
# macros together, in database units.

proc core_extent {block} {
  set boxes {}
  foreach row [$block getRows] {
    lappend boxes [$row getBBox]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  return [list $x0 $y0 $x1 $y1]
}
