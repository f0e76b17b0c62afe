name,figure,value
crake_mer,cell_area_um2,826109
crake_mer,core_area_um2,6.92153e+06
crake_mer,die_area_um2,1.16767e+07
crake_mer,hold_slack_ns,0.030863
crake_mer,period_ns,9.943
crake_mer,power_mw,53.9437
crake_mer,setup_slack_ns,0.095029
crake_mer,wire_length_um,3.18278e+06
