# TM2.bR as the kit's rule table states it: TopMetal2 lines at least 5.0 um
# apart where one of them is wider than 5.0 um and they run side by side for
# more than 50.0 um, outside inductor (IND) regions. The kit's deck measures
# the wide lines against the whole layer by a separation check, which passes
# two wide lines whose facing edges both lie on the wide part; here a space
# check on the merged layer finds every close pair, and a pair counts where
# its gap touches a wide part. Run by scripts/check_topmetal2.py.
source($input, $topcell)
report("TM2.bR by its statement", $report)
flat
puts "statement TM2.bR: started"
tm2 = polygons(134, 0).merged.not(polygons(27, 0))
# the parts at least 5.0 um wide, found as the kit's deck finds them
wide = tm2.sized(-2.5.um).sized(2.5.um)
pairs = tm2.space(5.0.um, projection_limits(50.001.um, nil))
gaps = pairs.polygons(0.001.um).interacting(wide)
gaps.output("TM2.bR", "TM2.bR by its statement: TopMetal2 space below 5.0 um beside a line over 5.0 um wide, over a run of more than 50.0 um")
puts "statement TM2.bR: #{tm2.count} polygons, #{wide.count} wide parts, #{pairs.count} close pairs, #{gaps.count} markers"
puts "statement TM2.bR: completed"
