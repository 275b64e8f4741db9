run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,std_area_um2,cells,record
001a,smp_slice,place,-0.285,-,-,-,-,9351.0,51114,001-slice-place.rst
001b,smp_slice,place,-0.165,-0.165,-,-,-,9315.7,49670,001-slice-place.rst
001c,smp_slice,place,-0.049,-0.299,-,-,-,8607.3,47470,001-slice-place.rst
001d,smp_slice,place,-0.069,-0.069,-,-,-,8684.4,48007,001-slice-place.rst
001e,smp_slice,place,-0.060,-0.060,-,-,-,8533.7,47155,001-slice-place.rst
001f,smp_slice,place,-0.059,-0.059,-,-,-,8665.4,47359,001-slice-place.rst
001g,smp_slice,place,-0.053,-0.167,-,-,-,8665.6,47373,001-slice-place.rst
002a,smp_slice,place,0.0665,0.0,-,-,-,8664.6,47579,002-both-levels-placed.rst
002b,smp_top,place,0.0780,0.0,-,-,-,3934.0,24872,002-both-levels-placed.rst
003,both,ci,-,-,-,-,-,-,-,003-ci-clean-clone.rst
004a,smp_slice,cts,-0.0693,-9.539,-0.0422,-,-,-,57907,004-slice-routed.rst
004b,smp_slice,eco,0.0150,0.0,0.0052,2,0,-,431582,004-slice-routed.rst
004c,smp_slice,eco,0.0453,0.0,0.0069,-,0,-,428526,004-slice-routed.rst
004d,smp_slice,eco,0.0405,0.0,0.0094,3,0,-,430855,004-slice-routed.rst
005a,smp_top,route,-,-,-,-,3884,-,-,005-top-routed.rst
005b,smp_top,route,-,-,-,-,966,-,-,005-top-routed.rst
005c,smp_top,groute,-,-,-,GRT-0232,-,-,-,005-top-routed.rst
005d,smp_top,eco,0.0457,0.0,0.0120,-,0,-,1310792,005-top-routed.rst
005e,smp_top,eco,0.0290,0.0,0.0120,-,0,-,-,005-top-routed.rst
005f,smp_top,eco,0.0660,0.0,0.0057,-,0,-,-,005-top-routed.rst
006a,smp_slice,signoff,0.0452,0.0,0.0086,-,0,9491.6,57092,006-whole-signoff.rst
006b,smp_top,signoff,0.0333,0.0,0.0020,-,0,4553.3,28115,006-whole-signoff.rst
007a,smp_slice,signoff,0.0332,0.0,0.0143,-,0,9842.6,61032,007-closure-trials.rst
008a,smp_slice,signoff,0.0310,0.0,0.0139,-,0,9756.9,61032,008-closing-signoff.rst
008b,smp_top,signoff,0.0420,0.0,0.0070,-,0,4589.9,29828,008-closing-signoff.rst
009a,smp_slice,release,0.0310,0.0,0.0139,-,0,9756.9,61032,009-release.rst
009b,smp_top,release,0.0291,0.0,0.0101,-,0,4662.7,30737,009-release.rst
010,smp_top_eco,signoff,0.0291,0.0,0.0103,-,0,4662.9,30740,010-eco.rst
011a,smp_slice,release,0.0310,0.0,0.0139,-,0,9756.9,61032,011-release.rst
011b,smp_top_eco,release,0.0291,0.0,0.0103,-,0,4662.9,30740,011-release.rst
013,smp_top,signoff,0.0400,0.0,0.0076,-,0,4149.5,24551,013-hold.rst
014a,smp_slice,release,0.0310,0.0,0.0139,-,0,9756.9,61032,014-release.rst
014b,smp_top,release,0.0400,0.0,0.0076,-,0,4149.5,24551,014-release.rst
015,smp_top,release (cut off),-,-,-,-,-,-,-,016-release.rst
016a,smp_slice,release,0.0310,0.0,0.0139,-,0,9756.9,61032,016-release.rst
016b,smp_top,release,0.0400,0.0,0.0076,-,0,4149.5,24551,016-release.rst
