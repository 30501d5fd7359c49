name,figure,value
kowhai_chip,cell_area_um2,1.40298e+06
kowhai_chip,core_area_um2,4.98517e+06
kowhai_chip,die_area_um2,8.72612e+06
kowhai_chip,hold_slack_ns,0.09306
kowhai_chip,period_ns,10
kowhai_chip,setup_slack_ns,0.055646
