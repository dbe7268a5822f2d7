# Drop-check feed points, written by flow/power_sources.tcl from the routed layout
[power]
sources.VDD = [["TopMetal1", 2067.14, 2300.00], ["TopMetal1", 2067.14, 1100.00], ["TopMetal1", 2067.14, 1300.00], ["TopMetal1", 2067.14, 100.00], ["TopMetal1", 2930.08, 100.00], ["TopMetal1", 2930.08, 300.00], ["TopMetal1", 2930.08, 500.00], ["TopMetal1", 2930.08, 700.00], ["TopMetal1", 2930.08, 900.00], ["TopMetal1", 2930.08, 1100.00], ["TopMetal1", 2930.08, 1300.00], ["TopMetal1", 2930.08, 1500.00], ["TopMetal1", 2930.08, 1700.00], ["TopMetal1", 2930.08, 1900.00], ["TopMetal1", 2930.08, 2100.00], ["TopMetal1", 2930.08, 2300.00], ["TopMetal1", 2870.08, 100.00], ["TopMetal1", 2870.08, 300.00], ["TopMetal1", 2870.08, 500.00], ["TopMetal1", 2870.08, 700.00], ["TopMetal1", 2870.08, 900.00], ["TopMetal1", 2870.08, 1100.00], ["TopMetal1", 2870.08, 1300.00], ["TopMetal1", 2870.08, 1500.00], ["TopMetal1", 2870.08, 1700.00], ["TopMetal1", 2870.08, 1900.00], ["TopMetal1", 2870.08, 2100.00], ["TopMetal1", 2870.08, 2300.00], ["TopMetal1", 2810.08, 100.00], ["TopMetal1", 2810.08, 300.00], ["TopMetal1", 2810.08, 500.00], ["TopMetal1", 2810.08, 700.00], ["TopMetal1", 2810.08, 900.00], ["TopMetal1", 2810.08, 1100.00], ["TopMetal1", 2810.08, 1300.00], ["TopMetal1", 2810.08, 1500.00], ["TopMetal1", 2810.08, 1700.00], ["TopMetal1", 2810.08, 1900.00], ["TopMetal1", 2810.08, 2100.00], ["TopMetal1", 2810.08, 2300.00], ["TopMetal1", 2750.08, 100.00], ["TopMetal1", 2750.08, 300.00], ["TopMetal1", 2750.08, 500.00], ["TopMetal1", 2750.08, 700.00], ["TopMetal1", 2750.08, 900.00], ["TopMetal1", 2750.08, 1100.00], ["TopMetal1", 2750.08, 1300.00], ["TopMetal1", 2750.08, 1500.00], ["TopMetal1", 2750.08, 1700.00], ["TopMetal1", 2750.08, 1900.00], ["TopMetal1", 2750.08, 2100.00], ["TopMetal1", 2750.08, 2300.00], ["TopMetal1", 2690.08, 100.00], ["TopMetal1", 2690.08, 300.00], ["TopMetal1", 2690.08, 500.00], ["TopMetal1", 2690.08, 700.00], ["TopMetal1", 2690.08, 900.00], ["TopMetal1", 2690.08, 1100.00], ["TopMetal1", 2690.08, 1300.00], ["TopMetal1", 2690.08, 1500.00], ["TopMetal1", 2690.08, 1700.00], ["TopMetal1", 2690.08, 1900.00], ["TopMetal1", 2690.08, 2100.00], ["TopMetal1", 2690.08, 2300.00], ["TopMetal1", 2630.08, 100.00], ["TopMetal1", 2630.08, 300.00], ["TopMetal1", 2630.08, 500.00], ["TopMetal1", 2630.08, 700.00], ["TopMetal1", 2630.08, 900.00], ["TopMetal1", 2630.08, 1100.00], ["TopMetal1", 2630.08, 1300.00], ["TopMetal1", 2630.08, 1500.00], ["TopMetal1", 2630.08, 1700.00], ["TopMetal1", 2630.08, 1900.00], ["TopMetal1", 2630.08, 2100.00], ["TopMetal1", 2630.08, 2300.00], ["TopMetal1", 2570.08, 100.00], ["TopMetal1", 2570.08, 300.00], ["TopMetal1", 2570.08, 500.00], ["TopMetal1", 2570.08, 700.00], ["TopMetal1", 2570.08, 900.00], ["TopMetal1", 2570.08, 1100.00], ["TopMetal1", 2570.08, 1300.00], ["TopMetal1", 2570.08, 1500.00], ["TopMetal1", 2570.08, 1700.00], ["TopMetal1", 2570.08, 1900.00], ["TopMetal1", 2570.08, 2100.00], ["TopMetal1", 2570.08, 2300.00], ["TopMetal1", 2510.08, 100.00], ["TopMetal1", 2510.08, 300.00], ["TopMetal1", 2510.08, 500.00], ["TopMetal1", 2510.08, 700.00], ["TopMetal1", 2510.08, 900.00], ["TopMetal1", 2510.08, 1100.00], ["TopMetal1", 2510.08, 1300.00], ["TopMetal1", 2510.08, 1500.00], ["TopMetal1", 2510.08, 1700.00], ["TopMetal1", 2510.08, 1900.00], ["TopMetal1", 2510.08, 2100.00], ["TopMetal1", 2510.08, 2300.00], ["TopMetal1", 2450.08, 100.00], ["TopMetal1", 2450.08, 300.00], ["TopMetal1", 2450.08, 500.00], ["TopMetal1", 2450.08, 700.00], ["TopMetal1", 2450.08, 900.00], ["TopMetal1", 2450.08, 1100.00], ["TopMetal1", 2450.08, 1300.00], ["TopMetal1", 2450.08, 1500.00], ["TopMetal1", 2450.08, 1700.00], ["TopMetal1", 2450.08, 1900.00], ["TopMetal1", 2450.08, 2100.00], ["TopMetal1", 2450.08, 2300.00], ["TopMetal1", 2390.08, 100.00], ["TopMetal1", 2390.08, 300.00], ["TopMetal1", 2390.08, 500.00], ["TopMetal1", 2390.08, 700.00], ["TopMetal1", 2390.08, 900.00], ["TopMetal1", 2390.08, 1100.00], ["TopMetal1", 2390.08, 1300.00], ["TopMetal1", 2390.08, 1500.00], ["TopMetal1", 2390.08, 1700.00], ["TopMetal1", 2390.08, 1900.00], ["TopMetal1", 2390.08, 2100.00], ["TopMetal1", 2390.08, 2300.00], ["TopMetal1", 2330.08, 100.00], ["TopMetal1", 2330.08, 300.00], ["TopMetal1", 2330.08, 500.00], ["TopMetal1", 2330.08, 700.00], ["TopMetal1", 2330.08, 900.00], ["TopMetal1", 2330.08, 1100.00], ["TopMetal1", 2330.08, 1300.00], ["TopMetal1", 2330.08, 1500.00], ["TopMetal1", 2330.08, 1700.00], ["TopMetal1", 2330.08, 1900.00], ["TopMetal1", 2330.08, 2100.00], ["TopMetal1", 2330.08, 2300.00], ["TopMetal1", 2270.08, 100.00], ["TopMetal1", 2270.08, 300.00], ["TopMetal1", 2270.08, 500.00], ["TopMetal1", 2270.08, 700.00], ["TopMetal1", 2270.08, 900.00], ["TopMetal1", 2270.08, 1100.00], ["TopMetal1", 2270.08, 1300.00], ["TopMetal1", 2270.08, 1500.00], ["TopMetal1", 2270.08, 1700.00], ["TopMetal1", 2270.08, 1900.00], ["TopMetal1", 2270.08, 2100.00], ["TopMetal1", 2270.08, 2300.00], ["TopMetal1", 2210.08, 100.00], ["TopMetal1", 2210.08, 300.00], ["TopMetal1", 2210.08, 500.00], ["TopMetal1", 2210.08, 700.00], ["TopMetal1", 2210.08, 900.00], ["TopMetal1", 2210.08, 1100.00], ["TopMetal1", 2210.08, 1300.00], ["TopMetal1", 2210.08, 1500.00], ["TopMetal1", 2210.08, 1700.00], ["TopMetal1", 2210.08, 1900.00], ["TopMetal1", 2210.08, 2100.00], ["TopMetal1", 2210.08, 2300.00], ["TopMetal1", 2150.08, 100.00], ["TopMetal1", 2150.08, 300.00], ["TopMetal1", 2150.08, 500.00], ["TopMetal1", 2150.08, 700.00], ["TopMetal1", 2150.08, 900.00], ["TopMetal1", 2150.08, 1100.00], ["TopMetal1", 2150.08, 1300.00], ["TopMetal1", 2150.08, 1500.00], ["TopMetal1", 2150.08, 1700.00], ["TopMetal1", 2150.08, 1900.00], ["TopMetal1", 2150.08, 2100.00], ["TopMetal1", 2150.08, 2300.00], ["TopMetal1", 2090.08, 100.00], ["TopMetal1", 2090.08, 300.00], ["TopMetal1", 2090.08, 500.00], ["TopMetal1", 2090.08, 700.00], ["TopMetal1", 2090.08, 900.00], ["TopMetal1", 2090.08, 1100.00], ["TopMetal1", 2090.08, 1300.00], ["TopMetal1", 2090.08, 1500.00], ["TopMetal1", 2090.08, 1700.00], ["TopMetal1", 2090.08, 1900.00], ["TopMetal1", 2090.08, 2100.00], ["TopMetal1", 2090.08, 2300.00], ["TopMetal1", 2030.08, 100.00], ["TopMetal1", 2030.08, 300.00], ["TopMetal1", 2030.08, 500.00], ["TopMetal1", 2030.08, 700.00], ["TopMetal1", 2030.08, 900.00], ["TopMetal1", 2030.08, 1100.00], ["TopMetal1", 2030.08, 1300.00], ["TopMetal1", 2030.08, 1500.00], ["TopMetal1", 2030.08, 1700.00], ["TopMetal1", 2030.08, 1900.00], ["TopMetal1", 2030.08, 2100.00], ["TopMetal1", 2030.08, 2300.00], ["TopMetal1", 1970.08, 100.00], ["TopMetal1", 1970.08, 300.00], ["TopMetal1", 1970.08, 500.00], ["TopMetal1", 1970.08, 700.00], ["TopMetal1", 1970.08, 900.00], ["TopMetal1", 1970.08, 1100.00], ["TopMetal1", 1970.08, 1300.00], ["TopMetal1", 1970.08, 1500.00], ["TopMetal1", 1970.08, 1700.00], ["TopMetal1", 1970.08, 1900.00], ["TopMetal1", 1970.08, 2100.00], ["TopMetal1", 1970.08, 2300.00], ["TopMetal1", 1910.08, 100.00], ["TopMetal1", 1910.08, 300.00], ["TopMetal1", 1910.08, 500.00], ["TopMetal1", 1910.08, 700.00], ["TopMetal1", 1910.08, 900.00], ["TopMetal1", 1910.08, 1100.00], ["TopMetal1", 1910.08, 1300.00], ["TopMetal1", 1910.08, 1500.00], ["TopMetal1", 1910.08, 1700.00], ["TopMetal1", 1910.08, 1900.00], ["TopMetal1", 1910.08, 2100.00], ["TopMetal1", 1910.08, 2300.00], ["TopMetal1", 1850.08, 100.00], ["TopMetal1", 1850.08, 300.00], ["TopMetal1", 1850.08, 500.00], ["TopMetal1", 1850.08, 700.00], ["TopMetal1", 1850.08, 900.00], ["TopMetal1", 1850.08, 1100.00], ["TopMetal1", 1850.08, 1300.00], ["TopMetal1", 1850.08, 1500.00], ["TopMetal1", 1850.08, 1700.00], ["TopMetal1", 1850.08, 1900.00], ["TopMetal1", 1850.08, 2100.00], ["TopMetal1", 1850.08, 2300.00], ["TopMetal1", 1790.08, 100.00], ["TopMetal1", 1790.08, 300.00], ["TopMetal1", 1790.08, 500.00], ["TopMetal1", 1790.08, 700.00], ["TopMetal1", 1790.08, 900.00], ["TopMetal1", 1790.08, 1100.00], ["TopMetal1", 1790.08, 1300.00], ["TopMetal1", 1790.08, 1500.00], ["TopMetal1", 1790.08, 1700.00], ["TopMetal1", 1790.08, 1900.00], ["TopMetal1", 1790.08, 2100.00], ["TopMetal1", 1790.08, 2300.00], ["TopMetal1", 1730.08, 100.00], ["TopMetal1", 1730.08, 300.00], ["TopMetal1", 1730.08, 500.00], ["TopMetal1", 1730.08, 700.00], ["TopMetal1", 1730.08, 900.00], ["TopMetal1", 1730.08, 1100.00], ["TopMetal1", 1730.08, 1300.00], ["TopMetal1", 1730.08, 1500.00], ["TopMetal1", 1730.08, 1700.00], ["TopMetal1", 1730.08, 1900.00], ["TopMetal1", 1730.08, 2100.00], ["TopMetal1", 1730.08, 2300.00], ["TopMetal1", 1670.08, 100.00], ["TopMetal1", 1670.08, 300.00], ["TopMetal1", 1670.08, 500.00], ["TopMetal1", 1670.08, 700.00], ["TopMetal1", 1670.08, 900.00], ["TopMetal1", 1670.08, 1100.00], ["TopMetal1", 1670.08, 1300.00], ["TopMetal1", 1670.08, 1500.00], ["TopMetal1", 1670.08, 1700.00], ["TopMetal1", 1670.08, 1900.00], ["TopMetal1", 1670.08, 2100.00], ["TopMetal1", 1670.08, 2300.00], ["TopMetal1", 1610.08, 100.00], ["TopMetal1", 1610.08, 300.00], ["TopMetal1", 1610.08, 500.00], ["TopMetal1", 1610.08, 700.00], ["TopMetal1", 1610.08, 900.00], ["TopMetal1", 1610.08, 1100.00], ["TopMetal1", 1610.08, 1300.00], ["TopMetal1", 1610.08, 1500.00], ["TopMetal1", 1610.08, 1700.00], ["TopMetal1", 1610.08, 1900.00], ["TopMetal1", 1610.08, 2100.00], ["TopMetal1", 1610.08, 2300.00], ["TopMetal1", 1550.08, 100.00], ["TopMetal1", 1550.08, 300.00], ["TopMetal1", 1550.08, 500.00], ["TopMetal1", 1550.08, 700.00], ["TopMetal1", 1550.08, 900.00], ["TopMetal1", 1550.08, 1100.00], ["TopMetal1", 1550.08, 1300.00], ["TopMetal1", 1550.08, 1500.00], ["TopMetal1", 1550.08, 1700.00], ["TopMetal1", 1550.08, 1900.00], ["TopMetal1", 1550.08, 2100.00], ["TopMetal1", 1550.08, 2300.00], ["TopMetal1", 1490.08, 100.00], ["TopMetal1", 1490.08, 300.00], ["TopMetal1", 1490.08, 500.00], ["TopMetal1", 1490.08, 700.00], ["TopMetal1", 1490.08, 900.00], ["TopMetal1", 1490.08, 1100.00], ["TopMetal1", 1490.08, 1300.00], ["TopMetal1", 1490.08, 1500.00], ["TopMetal1", 1490.08, 1700.00], ["TopMetal1", 1490.08, 1900.00], ["TopMetal1", 1490.08, 2100.00], ["TopMetal1", 1490.08, 2300.00], ["TopMetal1", 1430.08, 100.00], ["TopMetal1", 1430.08, 300.00], ["TopMetal1", 1430.08, 500.00], ["TopMetal1", 1430.08, 700.00], ["TopMetal1", 1430.08, 900.00], ["TopMetal1", 1430.08, 1100.00], ["TopMetal1", 1430.08, 1300.00], ["TopMetal1", 1430.08, 1500.00], ["TopMetal1", 1430.08, 1700.00], ["TopMetal1", 1430.08, 1900.00], ["TopMetal1", 1430.08, 2100.00], ["TopMetal1", 1430.08, 2300.00], ["TopMetal1", 1370.08, 100.00], ["TopMetal1", 1370.08, 300.00], ["TopMetal1", 1370.08, 500.00], ["TopMetal1", 1370.08, 700.00], ["TopMetal1", 1370.08, 900.00], ["TopMetal1", 1370.08, 1100.00], ["TopMetal1", 1370.08, 1300.00], ["TopMetal1", 1370.08, 1500.00], ["TopMetal1", 1370.08, 1700.00], ["TopMetal1", 1370.08, 1900.00], ["TopMetal1", 1370.08, 2100.00], ["TopMetal1", 1370.08, 2300.00], ["TopMetal1", 1310.08, 100.00], ["TopMetal1", 1310.08, 300.00], ["TopMetal1", 1310.08, 500.00], ["TopMetal1", 1310.08, 700.00], ["TopMetal1", 1310.08, 900.00], ["TopMetal1", 1310.08, 1100.00], ["TopMetal1", 1310.08, 1300.00], ["TopMetal1", 1310.08, 1500.00], ["TopMetal1", 1310.08, 1700.00], ["TopMetal1", 1310.08, 1900.00], ["TopMetal1", 1310.08, 2100.00], ["TopMetal1", 1310.08, 2300.00], ["TopMetal1", 1250.08, 100.00], ["TopMetal1", 1250.08, 300.00], ["TopMetal1", 1250.08, 500.00], ["TopMetal1", 1250.08, 700.00], ["TopMetal1", 1250.08, 900.00], ["TopMetal1", 1250.08, 1100.00], ["TopMetal1", 1250.08, 1300.00], ["TopMetal1", 1250.08, 1500.00], ["TopMetal1", 1250.08, 1700.00], ["TopMetal1", 1250.08, 1900.00], ["TopMetal1", 1250.08, 2100.00], ["TopMetal1", 1250.08, 2300.00], ["TopMetal1", 1190.08, 100.00], ["TopMetal1", 1190.08, 300.00], ["TopMetal1", 1190.08, 500.00], ["TopMetal1", 1190.08, 700.00], ["TopMetal1", 1190.08, 900.00], ["TopMetal1", 1190.08, 1100.00], ["TopMetal1", 1190.08, 1300.00], ["TopMetal1", 1190.08, 1500.00], ["TopMetal1", 1190.08, 1700.00], ["TopMetal1", 1190.08, 1900.00], ["TopMetal1", 1190.08, 2100.00], ["TopMetal1", 1190.08, 2300.00], ["TopMetal1", 1130.08, 100.00], ["TopMetal1", 1130.08, 300.00], ["TopMetal1", 1130.08, 500.00], ["TopMetal1", 1130.08, 700.00], ["TopMetal1", 1130.08, 900.00], ["TopMetal1", 1130.08, 1100.00], ["TopMetal1", 1130.08, 1300.00], ["TopMetal1", 1130.08, 1500.00], ["TopMetal1", 1130.08, 1700.00], ["TopMetal1", 1130.08, 1900.00], ["TopMetal1", 1130.08, 2100.00], ["TopMetal1", 1130.08, 2300.00], ["TopMetal1", 1070.08, 100.00], ["TopMetal1", 1070.08, 300.00], ["TopMetal1", 1070.08, 500.00], ["TopMetal1", 1070.08, 700.00], ["TopMetal1", 1070.08, 900.00], ["TopMetal1", 1070.08, 1100.00], ["TopMetal1", 1070.08, 1300.00], ["TopMetal1", 1070.08, 1500.00], ["TopMetal1", 1070.08, 1700.00], ["TopMetal1", 1070.08, 1900.00], ["TopMetal1", 1070.08, 2100.00], ["TopMetal1", 1070.08, 2300.00], ["TopMetal1", 1010.08, 100.00], ["TopMetal1", 1010.08, 300.00], ["TopMetal1", 1010.08, 500.00], ["TopMetal1", 1010.08, 700.00], ["TopMetal1", 1010.08, 900.00], ["TopMetal1", 1010.08, 1100.00], ["TopMetal1", 1010.08, 1300.00], ["TopMetal1", 1010.08, 1500.00], ["TopMetal1", 1010.08, 1700.00], ["TopMetal1", 1010.08, 1900.00], ["TopMetal1", 1010.08, 2100.00], ["TopMetal1", 1010.08, 2300.00], ["TopMetal1", 950.08, 100.00], ["TopMetal1", 950.08, 300.00], ["TopMetal1", 950.08, 500.00], ["TopMetal1", 950.08, 700.00], ["TopMetal1", 950.08, 900.00], ["TopMetal1", 950.08, 1100.00], ["TopMetal1", 950.08, 1300.00], ["TopMetal1", 950.08, 1500.00], ["TopMetal1", 950.08, 1700.00], ["TopMetal1", 950.08, 1900.00], ["TopMetal1", 950.08, 2100.00], ["TopMetal1", 950.08, 2300.00], ["TopMetal1", 890.08, 100.00], ["TopMetal1", 890.08, 300.00], ["TopMetal1", 890.08, 500.00], ["TopMetal1", 890.08, 700.00], ["TopMetal1", 890.08, 900.00], ["TopMetal1", 890.08, 1100.00], ["TopMetal1", 890.08, 1300.00], ["TopMetal1", 890.08, 1500.00], ["TopMetal1", 890.08, 1700.00], ["TopMetal1", 890.08, 1900.00], ["TopMetal1", 890.08, 2100.00], ["TopMetal1", 890.08, 2300.00], ["TopMetal1", 830.08, 100.00], ["TopMetal1", 830.08, 300.00], ["TopMetal1", 830.08, 500.00], ["TopMetal1", 830.08, 700.00], ["TopMetal1", 830.08, 900.00], ["TopMetal1", 830.08, 1100.00], ["TopMetal1", 830.08, 1300.00], ["TopMetal1", 830.08, 1500.00], ["TopMetal1", 830.08, 1700.00], ["TopMetal1", 830.08, 1900.00], ["TopMetal1", 830.08, 2100.00], ["TopMetal1", 830.08, 2300.00], ["TopMetal1", 770.08, 100.00], ["TopMetal1", 770.08, 300.00], ["TopMetal1", 770.08, 500.00], ["TopMetal1", 770.08, 700.00], ["TopMetal1", 770.08, 900.00], ["TopMetal1", 770.08, 1100.00], ["TopMetal1", 770.08, 1300.00], ["TopMetal1", 770.08, 1500.00], ["TopMetal1", 770.08, 1700.00], ["TopMetal1", 770.08, 1900.00], ["TopMetal1", 770.08, 2100.00], ["TopMetal1", 770.08, 2300.00], ["TopMetal1", 710.08, 100.00], ["TopMetal1", 710.08, 300.00], ["TopMetal1", 710.08, 500.00], ["TopMetal1", 710.08, 700.00], ["TopMetal1", 710.08, 900.00], ["TopMetal1", 710.08, 1100.00], ["TopMetal1", 710.08, 1300.00], ["TopMetal1", 710.08, 1500.00], ["TopMetal1", 710.08, 1700.00], ["TopMetal1", 710.08, 1900.00], ["TopMetal1", 710.08, 2100.00], ["TopMetal1", 710.08, 2300.00], ["TopMetal1", 650.08, 100.00], ["TopMetal1", 650.08, 300.00], ["TopMetal1", 650.08, 500.00], ["TopMetal1", 650.08, 700.00], ["TopMetal1", 650.08, 900.00], ["TopMetal1", 650.08, 1100.00], ["TopMetal1", 650.08, 1300.00], ["TopMetal1", 650.08, 1500.00], ["TopMetal1", 650.08, 1700.00], ["TopMetal1", 650.08, 1900.00], ["TopMetal1", 650.08, 2100.00], ["TopMetal1", 650.08, 2300.00], ["TopMetal1", 590.08, 100.00], ["TopMetal1", 590.08, 300.00], ["TopMetal1", 590.08, 500.00], ["TopMetal1", 590.08, 700.00], ["TopMetal1", 590.08, 900.00], ["TopMetal1", 590.08, 1100.00], ["TopMetal1", 590.08, 1300.00], ["TopMetal1", 590.08, 1500.00], ["TopMetal1", 590.08, 1700.00], ["TopMetal1", 590.08, 1900.00], ["TopMetal1", 590.08, 2100.00], ["TopMetal1", 590.08, 2300.00], ["TopMetal1", 530.08, 100.00], ["TopMetal1", 530.08, 300.00], ["TopMetal1", 530.08, 500.00], ["TopMetal1", 530.08, 700.00], ["TopMetal1", 530.08, 900.00], ["TopMetal1", 530.08, 1100.00], ["TopMetal1", 530.08, 1300.00], ["TopMetal1", 530.08, 1500.00], ["TopMetal1", 530.08, 1700.00], ["TopMetal1", 530.08, 1900.00], ["TopMetal1", 530.08, 2100.00], ["TopMetal1", 530.08, 2300.00], ["TopMetal1", 470.08, 100.00], ["TopMetal1", 470.08, 300.00], ["TopMetal1", 470.08, 500.00], ["TopMetal1", 470.08, 700.00], ["TopMetal1", 470.08, 900.00], ["TopMetal1", 470.08, 1100.00], ["TopMetal1", 470.08, 1300.00], ["TopMetal1", 470.08, 1500.00], ["TopMetal1", 470.08, 1700.00], ["TopMetal1", 470.08, 1900.00], ["TopMetal1", 470.08, 2100.00], ["TopMetal1", 470.08, 2300.00], ["TopMetal1", 410.08, 100.00], ["TopMetal1", 410.08, 300.00], ["TopMetal1", 410.08, 500.00], ["TopMetal1", 410.08, 700.00], ["TopMetal1", 410.08, 900.00], ["TopMetal1", 410.08, 1100.00], ["TopMetal1", 410.08, 1300.00], ["TopMetal1", 410.08, 1500.00], ["TopMetal1", 410.08, 1700.00], ["TopMetal1", 410.08, 1900.00], ["TopMetal1", 410.08, 2100.00], ["TopMetal1", 410.08, 2300.00], ["TopMetal1", 350.08, 100.00], ["TopMetal1", 350.08, 300.00], ["TopMetal1", 350.08, 500.00], ["TopMetal1", 350.08, 700.00], ["TopMetal1", 350.08, 900.00], ["TopMetal1", 350.08, 1100.00], ["TopMetal1", 350.08, 1300.00], ["TopMetal1", 350.08, 1500.00], ["TopMetal1", 350.08, 1700.00], ["TopMetal1", 350.08, 1900.00], ["TopMetal1", 350.08, 2100.00], ["TopMetal1", 350.08, 2300.00], ["TopMetal1", 290.08, 100.00], ["TopMetal1", 290.08, 300.00], ["TopMetal1", 290.08, 500.00], ["TopMetal1", 290.08, 700.00], ["TopMetal1", 290.08, 900.00], ["TopMetal1", 290.08, 1100.00], ["TopMetal1", 290.08, 1300.00], ["TopMetal1", 290.08, 1500.00], ["TopMetal1", 290.08, 1700.00], ["TopMetal1", 290.08, 1900.00], ["TopMetal1", 290.08, 2100.00], ["TopMetal1", 290.08, 2300.00], ["TopMetal1", 230.08, 100.00], ["TopMetal1", 230.08, 300.00], ["TopMetal1", 230.08, 500.00], ["TopMetal1", 230.08, 700.00], ["TopMetal1", 230.08, 900.00], ["TopMetal1", 230.08, 1100.00], ["TopMetal1", 230.08, 1300.00], ["TopMetal1", 230.08, 1500.00], ["TopMetal1", 230.08, 1700.00], ["TopMetal1", 230.08, 1900.00], ["TopMetal1", 230.08, 2100.00], ["TopMetal1", 230.08, 2300.00], ["TopMetal1", 170.08, 100.00], ["TopMetal1", 170.08, 300.00], ["TopMetal1", 170.08, 500.00], ["TopMetal1", 170.08, 700.00], ["TopMetal1", 170.08, 900.00], ["TopMetal1", 170.08, 1100.00], ["TopMetal1", 170.08, 1300.00], ["TopMetal1", 170.08, 1500.00], ["TopMetal1", 170.08, 1700.00], ["TopMetal1", 170.08, 1900.00], ["TopMetal1", 170.08, 2100.00], ["TopMetal1", 170.08, 2300.00], ["TopMetal1", 110.08, 100.00], ["TopMetal1", 110.08, 300.00], ["TopMetal1", 110.08, 500.00], ["TopMetal1", 110.08, 700.00], ["TopMetal1", 110.08, 900.00], ["TopMetal1", 110.08, 1100.00], ["TopMetal1", 110.08, 1300.00], ["TopMetal1", 110.08, 1500.00], ["TopMetal1", 110.08, 1700.00], ["TopMetal1", 110.08, 1900.00], ["TopMetal1", 110.08, 2100.00], ["TopMetal1", 110.08, 2300.00], ["TopMetal1", 50.08, 100.00], ["TopMetal1", 50.08, 300.00], ["TopMetal1", 50.08, 500.00], ["TopMetal1", 50.08, 700.00], ["TopMetal1", 50.08, 900.00], ["TopMetal1", 50.08, 1100.00], ["TopMetal1", 50.08, 1300.00], ["TopMetal1", 50.08, 1500.00], ["TopMetal1", 50.08, 1700.00], ["TopMetal1", 50.08, 1900.00], ["TopMetal1", 50.08, 2100.00], ["TopMetal1", 50.08, 2300.00]]
sources.VSS = [["TopMetal1", 2900.08, 200.00], ["TopMetal1", 2900.08, 400.00], ["TopMetal1", 2900.08, 600.00], ["TopMetal1", 2900.08, 800.00], ["TopMetal1", 2900.08, 1000.00], ["TopMetal1", 2900.08, 1200.00], ["TopMetal1", 2900.08, 1400.00], ["TopMetal1", 2900.08, 1600.00], ["TopMetal1", 2900.08, 1800.00], ["TopMetal1", 2900.08, 2000.00], ["TopMetal1", 2900.08, 2200.00], ["TopMetal1", 2840.08, 200.00], ["TopMetal1", 2840.08, 400.00], ["TopMetal1", 2840.08, 600.00], ["TopMetal1", 2840.08, 800.00], ["TopMetal1", 2840.08, 1000.00], ["TopMetal1", 2840.08, 1200.00], ["TopMetal1", 2840.08, 1400.00], ["TopMetal1", 2840.08, 1600.00], ["TopMetal1", 2840.08, 1800.00], ["TopMetal1", 2840.08, 2000.00], ["TopMetal1", 2840.08, 2200.00], ["TopMetal1", 2780.08, 200.00], ["TopMetal1", 2780.08, 400.00], ["TopMetal1", 2780.08, 600.00], ["TopMetal1", 2780.08, 800.00], ["TopMetal1", 2780.08, 1000.00], ["TopMetal1", 2780.08, 1200.00], ["TopMetal1", 2780.08, 1400.00], ["TopMetal1", 2780.08, 1600.00], ["TopMetal1", 2780.08, 1800.00], ["TopMetal1", 2780.08, 2000.00], ["TopMetal1", 2780.08, 2200.00], ["TopMetal1", 2720.08, 200.00], ["TopMetal1", 2720.08, 400.00], ["TopMetal1", 2720.08, 600.00], ["TopMetal1", 2720.08, 800.00], ["TopMetal1", 2720.08, 1000.00], ["TopMetal1", 2720.08, 1200.00], ["TopMetal1", 2720.08, 1400.00], ["TopMetal1", 2720.08, 1600.00], ["TopMetal1", 2720.08, 1800.00], ["TopMetal1", 2720.08, 2000.00], ["TopMetal1", 2720.08, 2200.00], ["TopMetal1", 2660.08, 200.00], ["TopMetal1", 2660.08, 400.00], ["TopMetal1", 2660.08, 600.00], ["TopMetal1", 2660.08, 800.00], ["TopMetal1", 2660.08, 1000.00], ["TopMetal1", 2660.08, 1200.00], ["TopMetal1", 2660.08, 1400.00], ["TopMetal1", 2660.08, 1600.00], ["TopMetal1", 2660.08, 1800.00], ["TopMetal1", 2660.08, 2000.00], ["TopMetal1", 2660.08, 2200.00], ["TopMetal1", 2600.08, 200.00], ["TopMetal1", 2600.08, 400.00], ["TopMetal1", 2600.08, 600.00], ["TopMetal1", 2600.08, 800.00], ["TopMetal1", 2600.08, 1000.00], ["TopMetal1", 2600.08, 1200.00], ["TopMetal1", 2600.08, 1400.00], ["TopMetal1", 2600.08, 1600.00], ["TopMetal1", 2600.08, 1800.00], ["TopMetal1", 2600.08, 2000.00], ["TopMetal1", 2600.08, 2200.00], ["TopMetal1", 2540.08, 200.00], ["TopMetal1", 2540.08, 400.00], ["TopMetal1", 2540.08, 600.00], ["TopMetal1", 2540.08, 800.00], ["TopMetal1", 2540.08, 1000.00], ["TopMetal1", 2540.08, 1200.00], ["TopMetal1", 2540.08, 1400.00], ["TopMetal1", 2540.08, 1600.00], ["TopMetal1", 2540.08, 1800.00], ["TopMetal1", 2540.08, 2000.00], ["TopMetal1", 2540.08, 2200.00], ["TopMetal1", 2480.08, 200.00], ["TopMetal1", 2480.08, 400.00], ["TopMetal1", 2480.08, 600.00], ["TopMetal1", 2480.08, 800.00], ["TopMetal1", 2480.08, 1000.00], ["TopMetal1", 2480.08, 1200.00], ["TopMetal1", 2480.08, 1400.00], ["TopMetal1", 2480.08, 1600.00], ["TopMetal1", 2480.08, 1800.00], ["TopMetal1", 2480.08, 2000.00], ["TopMetal1", 2480.08, 2200.00], ["TopMetal1", 2420.08, 200.00], ["TopMetal1", 2420.08, 400.00], ["TopMetal1", 2420.08, 600.00], ["TopMetal1", 2420.08, 800.00], ["TopMetal1", 2420.08, 1000.00], ["TopMetal1", 2420.08, 1200.00], ["TopMetal1", 2420.08, 1400.00], ["TopMetal1", 2420.08, 1600.00], ["TopMetal1", 2420.08, 1800.00], ["TopMetal1", 2420.08, 2000.00], ["TopMetal1", 2420.08, 2200.00], ["TopMetal1", 2360.08, 200.00], ["TopMetal1", 2360.08, 400.00], ["TopMetal1", 2360.08, 600.00], ["TopMetal1", 2360.08, 800.00], ["TopMetal1", 2360.08, 1000.00], ["TopMetal1", 2360.08, 1200.00], ["TopMetal1", 2360.08, 1400.00], ["TopMetal1", 2360.08, 1600.00], ["TopMetal1", 2360.08, 1800.00], ["TopMetal1", 2360.08, 2000.00], ["TopMetal1", 2360.08, 2200.00], ["TopMetal1", 2300.08, 200.00], ["TopMetal1", 2300.08, 400.00], ["TopMetal1", 2300.08, 600.00], ["TopMetal1", 2300.08, 800.00], ["TopMetal1", 2300.08, 1000.00], ["TopMetal1", 2300.08, 1200.00], ["TopMetal1", 2300.08, 1400.00], ["TopMetal1", 2300.08, 1600.00], ["TopMetal1", 2300.08, 1800.00], ["TopMetal1", 2300.08, 2000.00], ["TopMetal1", 2300.08, 2200.00], ["TopMetal1", 2240.08, 200.00], ["TopMetal1", 2240.08, 400.00], ["TopMetal1", 2240.08, 600.00], ["TopMetal1", 2240.08, 800.00], ["TopMetal1", 2240.08, 1000.00], ["TopMetal1", 2240.08, 1200.00], ["TopMetal1", 2240.08, 1400.00], ["TopMetal1", 2240.08, 1600.00], ["TopMetal1", 2240.08, 1800.00], ["TopMetal1", 2240.08, 2000.00], ["TopMetal1", 2240.08, 2200.00], ["TopMetal1", 2180.08, 200.00], ["TopMetal1", 2180.08, 400.00], ["TopMetal1", 2180.08, 600.00], ["TopMetal1", 2180.08, 800.00], ["TopMetal1", 2180.08, 1000.00], ["TopMetal1", 2180.08, 1200.00], ["TopMetal1", 2180.08, 1400.00], ["TopMetal1", 2180.08, 1600.00], ["TopMetal1", 2180.08, 1800.00], ["TopMetal1", 2180.08, 2000.00], ["TopMetal1", 2180.08, 2200.00], ["TopMetal1", 2120.08, 200.00], ["TopMetal1", 2120.08, 400.00], ["TopMetal1", 2120.08, 600.00], ["TopMetal1", 2120.08, 800.00], ["TopMetal1", 2120.08, 1000.00], ["TopMetal1", 2120.08, 1200.00], ["TopMetal1", 2120.08, 1400.00], ["TopMetal1", 2120.08, 1600.00], ["TopMetal1", 2120.08, 1800.00], ["TopMetal1", 2120.08, 2000.00], ["TopMetal1", 2120.08, 2200.00], ["TopMetal1", 2060.08, 200.00], ["TopMetal1", 2060.08, 400.00], ["TopMetal1", 2060.08, 600.00], ["TopMetal1", 2060.08, 800.00], ["TopMetal1", 2060.08, 1000.00], ["TopMetal1", 2060.08, 1200.00], ["TopMetal1", 2060.08, 1400.00], ["TopMetal1", 2060.08, 1600.00], ["TopMetal1", 2060.08, 1800.00], ["TopMetal1", 2060.08, 2000.00], ["TopMetal1", 2060.08, 2200.00], ["TopMetal1", 2000.08, 200.00], ["TopMetal1", 2000.08, 400.00], ["TopMetal1", 2000.08, 600.00], ["TopMetal1", 2000.08, 800.00], ["TopMetal1", 2000.08, 1000.00], ["TopMetal1", 2000.08, 1200.00], ["TopMetal1", 2000.08, 1400.00], ["TopMetal1", 2000.08, 1600.00], ["TopMetal1", 2000.08, 1800.00], ["TopMetal1", 2000.08, 2000.00], ["TopMetal1", 2000.08, 2200.00], ["TopMetal1", 1940.08, 200.00], ["TopMetal1", 1940.08, 400.00], ["TopMetal1", 1940.08, 600.00], ["TopMetal1", 1940.08, 800.00], ["TopMetal1", 1940.08, 1000.00], ["TopMetal1", 1940.08, 1200.00], ["TopMetal1", 1940.08, 1400.00], ["TopMetal1", 1940.08, 1600.00], ["TopMetal1", 1940.08, 1800.00], ["TopMetal1", 1940.08, 2000.00], ["TopMetal1", 1940.08, 2200.00], ["TopMetal1", 1880.08, 200.00], ["TopMetal1", 1880.08, 400.00], ["TopMetal1", 1880.08, 600.00], ["TopMetal1", 1880.08, 800.00], ["TopMetal1", 1880.08, 1000.00], ["TopMetal1", 1880.08, 1200.00], ["TopMetal1", 1880.08, 1400.00], ["TopMetal1", 1880.08, 1600.00], ["TopMetal1", 1880.08, 1800.00], ["TopMetal1", 1880.08, 2000.00], ["TopMetal1", 1880.08, 2200.00], ["TopMetal1", 1820.08, 200.00], ["TopMetal1", 1820.08, 400.00], ["TopMetal1", 1820.08, 600.00], ["TopMetal1", 1820.08, 800.00], ["TopMetal1", 1820.08, 1000.00], ["TopMetal1", 1820.08, 1200.00], ["TopMetal1", 1820.08, 1400.00], ["TopMetal1", 1820.08, 1600.00], ["TopMetal1", 1820.08, 1800.00], ["TopMetal1", 1820.08, 2000.00], ["TopMetal1", 1820.08, 2200.00], ["TopMetal1", 1760.08, 200.00], ["TopMetal1", 1760.08, 400.00], ["TopMetal1", 1760.08, 600.00], ["TopMetal1", 1760.08, 800.00], ["TopMetal1", 1760.08, 1000.00], ["TopMetal1", 1760.08, 1200.00], ["TopMetal1", 1760.08, 1400.00], ["TopMetal1", 1760.08, 1600.00], ["TopMetal1", 1760.08, 1800.00], ["TopMetal1", 1760.08, 2000.00], ["TopMetal1", 1760.08, 2200.00], ["TopMetal1", 1700.08, 200.00], ["TopMetal1", 1700.08, 400.00], ["TopMetal1", 1700.08, 600.00], ["TopMetal1", 1700.08, 800.00], ["TopMetal1", 1700.08, 1000.00], ["TopMetal1", 1700.08, 1200.00], ["TopMetal1", 1700.08, 1400.00], ["TopMetal1", 1700.08, 1600.00], ["TopMetal1", 1700.08, 1800.00], ["TopMetal1", 1700.08, 2000.00], ["TopMetal1", 1700.08, 2200.00], ["TopMetal1", 1640.08, 200.00], ["TopMetal1", 1640.08, 400.00], ["TopMetal1", 1640.08, 600.00], ["TopMetal1", 1640.08, 800.00], ["TopMetal1", 1640.08, 1000.00], ["TopMetal1", 1640.08, 1200.00], ["TopMetal1", 1640.08, 1400.00], ["TopMetal1", 1640.08, 1600.00], ["TopMetal1", 1640.08, 1800.00], ["TopMetal1", 1640.08, 2000.00], ["TopMetal1", 1640.08, 2200.00], ["TopMetal1", 1580.08, 200.00], ["TopMetal1", 1580.08, 400.00], ["TopMetal1", 1580.08, 600.00], ["TopMetal1", 1580.08, 800.00], ["TopMetal1", 1580.08, 1000.00], ["TopMetal1", 1580.08, 1200.00], ["TopMetal1", 1580.08, 1400.00], ["TopMetal1", 1580.08, 1600.00], ["TopMetal1", 1580.08, 1800.00], ["TopMetal1", 1580.08, 2000.00], ["TopMetal1", 1580.08, 2200.00], ["TopMetal1", 1520.08, 200.00], ["TopMetal1", 1520.08, 400.00], ["TopMetal1", 1520.08, 600.00], ["TopMetal1", 1520.08, 800.00], ["TopMetal1", 1520.08, 1000.00], ["TopMetal1", 1520.08, 1200.00], ["TopMetal1", 1520.08, 1400.00], ["TopMetal1", 1520.08, 1600.00], ["TopMetal1", 1520.08, 1800.00], ["TopMetal1", 1520.08, 2000.00], ["TopMetal1", 1520.08, 2200.00], ["TopMetal1", 1460.08, 200.00], ["TopMetal1", 1460.08, 400.00], ["TopMetal1", 1460.08, 600.00], ["TopMetal1", 1460.08, 800.00], ["TopMetal1", 1460.08, 1000.00], ["TopMetal1", 1460.08, 1200.00], ["TopMetal1", 1460.08, 1400.00], ["TopMetal1", 1460.08, 1600.00], ["TopMetal1", 1460.08, 1800.00], ["TopMetal1", 1460.08, 2000.00], ["TopMetal1", 1460.08, 2200.00], ["TopMetal1", 1400.08, 200.00], ["TopMetal1", 1400.08, 400.00], ["TopMetal1", 1400.08, 600.00], ["TopMetal1", 1400.08, 800.00], ["TopMetal1", 1400.08, 1000.00], ["TopMetal1", 1400.08, 1200.00], ["TopMetal1", 1400.08, 1400.00], ["TopMetal1", 1400.08, 1600.00], ["TopMetal1", 1400.08, 1800.00], ["TopMetal1", 1400.08, 2000.00], ["TopMetal1", 1400.08, 2200.00], ["TopMetal1", 1340.08, 200.00], ["TopMetal1", 1340.08, 400.00], ["TopMetal1", 1340.08, 600.00], ["TopMetal1", 1340.08, 800.00], ["TopMetal1", 1340.08, 1000.00], ["TopMetal1", 1340.08, 1200.00], ["TopMetal1", 1340.08, 1400.00], ["TopMetal1", 1340.08, 1600.00], ["TopMetal1", 1340.08, 1800.00], ["TopMetal1", 1340.08, 2000.00], ["TopMetal1", 1340.08, 2200.00], ["TopMetal1", 1280.08, 200.00], ["TopMetal1", 1280.08, 400.00], ["TopMetal1", 1280.08, 600.00], ["TopMetal1", 1280.08, 800.00], ["TopMetal1", 1280.08, 1000.00], ["TopMetal1", 1280.08, 1200.00], ["TopMetal1", 1280.08, 1400.00], ["TopMetal1", 1280.08, 1600.00], ["TopMetal1", 1280.08, 1800.00], ["TopMetal1", 1280.08, 2000.00], ["TopMetal1", 1280.08, 2200.00], ["TopMetal1", 1220.08, 200.00], ["TopMetal1", 1220.08, 400.00], ["TopMetal1", 1220.08, 600.00], ["TopMetal1", 1220.08, 800.00], ["TopMetal1", 1220.08, 1000.00], ["TopMetal1", 1220.08, 1200.00], ["TopMetal1", 1220.08, 1400.00], ["TopMetal1", 1220.08, 1600.00], ["TopMetal1", 1220.08, 1800.00], ["TopMetal1", 1220.08, 2000.00], ["TopMetal1", 1220.08, 2200.00], ["TopMetal1", 1160.08, 200.00], ["TopMetal1", 1160.08, 400.00], ["TopMetal1", 1160.08, 600.00], ["TopMetal1", 1160.08, 800.00], ["TopMetal1", 1160.08, 1000.00], ["TopMetal1", 1160.08, 1200.00], ["TopMetal1", 1160.08, 1400.00], ["TopMetal1", 1160.08, 1600.00], ["TopMetal1", 1160.08, 1800.00], ["TopMetal1", 1160.08, 2000.00], ["TopMetal1", 1160.08, 2200.00], ["TopMetal1", 1100.08, 200.00], ["TopMetal1", 1100.08, 400.00], ["TopMetal1", 1100.08, 600.00], ["TopMetal1", 1100.08, 800.00], ["TopMetal1", 1100.08, 1000.00], ["TopMetal1", 1100.08, 1200.00], ["TopMetal1", 1100.08, 1400.00], ["TopMetal1", 1100.08, 1600.00], ["TopMetal1", 1100.08, 1800.00], ["TopMetal1", 1100.08, 2000.00], ["TopMetal1", 1100.08, 2200.00], ["TopMetal1", 1040.08, 200.00], ["TopMetal1", 1040.08, 400.00], ["TopMetal1", 1040.08, 600.00], ["TopMetal1", 1040.08, 800.00], ["TopMetal1", 1040.08, 1000.00], ["TopMetal1", 1040.08, 1200.00], ["TopMetal1", 1040.08, 1400.00], ["TopMetal1", 1040.08, 1600.00], ["TopMetal1", 1040.08, 1800.00], ["TopMetal1", 1040.08, 2000.00], ["TopMetal1", 1040.08, 2200.00], ["TopMetal1", 980.08, 200.00], ["TopMetal1", 980.08, 400.00], ["TopMetal1", 980.08, 600.00], ["TopMetal1", 980.08, 800.00], ["TopMetal1", 980.08, 1000.00], ["TopMetal1", 980.08, 1200.00], ["TopMetal1", 980.08, 1400.00], ["TopMetal1", 980.08, 1600.00], ["TopMetal1", 980.08, 1800.00], ["TopMetal1", 980.08, 2000.00], ["TopMetal1", 980.08, 2200.00], ["TopMetal1", 920.08, 200.00], ["TopMetal1", 920.08, 400.00], ["TopMetal1", 920.08, 600.00], ["TopMetal1", 920.08, 800.00], ["TopMetal1", 920.08, 1000.00], ["TopMetal1", 920.08, 1200.00], ["TopMetal1", 920.08, 1400.00], ["TopMetal1", 920.08, 1600.00], ["TopMetal1", 920.08, 1800.00], ["TopMetal1", 920.08, 2000.00], ["TopMetal1", 920.08, 2200.00], ["TopMetal1", 860.08, 200.00], ["TopMetal1", 860.08, 400.00], ["TopMetal1", 860.08, 600.00], ["TopMetal1", 860.08, 800.00], ["TopMetal1", 860.08, 1000.00], ["TopMetal1", 860.08, 1200.00], ["TopMetal1", 860.08, 1400.00], ["TopMetal1", 860.08, 1600.00], ["TopMetal1", 860.08, 1800.00], ["TopMetal1", 860.08, 2000.00], ["TopMetal1", 860.08, 2200.00], ["TopMetal1", 800.08, 200.00], ["TopMetal1", 800.08, 400.00], ["TopMetal1", 800.08, 600.00], ["TopMetal1", 800.08, 800.00], ["TopMetal1", 800.08, 1000.00], ["TopMetal1", 800.08, 1200.00], ["TopMetal1", 800.08, 1400.00], ["TopMetal1", 800.08, 1600.00], ["TopMetal1", 800.08, 1800.00], ["TopMetal1", 800.08, 2000.00], ["TopMetal1", 800.08, 2200.00], ["TopMetal1", 740.08, 200.00], ["TopMetal1", 740.08, 400.00], ["TopMetal1", 740.08, 600.00], ["TopMetal1", 740.08, 800.00], ["TopMetal1", 740.08, 1000.00], ["TopMetal1", 740.08, 1200.00], ["TopMetal1", 740.08, 1400.00], ["TopMetal1", 740.08, 1600.00], ["TopMetal1", 740.08, 1800.00], ["TopMetal1", 740.08, 2000.00], ["TopMetal1", 740.08, 2200.00], ["TopMetal1", 680.08, 200.00], ["TopMetal1", 680.08, 400.00], ["TopMetal1", 680.08, 600.00], ["TopMetal1", 680.08, 800.00], ["TopMetal1", 680.08, 1000.00], ["TopMetal1", 680.08, 1200.00], ["TopMetal1", 680.08, 1400.00], ["TopMetal1", 680.08, 1600.00], ["TopMetal1", 680.08, 1800.00], ["TopMetal1", 680.08, 2000.00], ["TopMetal1", 680.08, 2200.00], ["TopMetal1", 620.08, 200.00], ["TopMetal1", 620.08, 400.00], ["TopMetal1", 620.08, 600.00], ["TopMetal1", 620.08, 800.00], ["TopMetal1", 620.08, 1000.00], ["TopMetal1", 620.08, 1200.00], ["TopMetal1", 620.08, 1400.00], ["TopMetal1", 620.08, 1600.00], ["TopMetal1", 620.08, 1800.00], ["TopMetal1", 620.08, 2000.00], ["TopMetal1", 620.08, 2200.00], ["TopMetal1", 560.08, 200.00], ["TopMetal1", 560.08, 400.00], ["TopMetal1", 560.08, 600.00], ["TopMetal1", 560.08, 800.00], ["TopMetal1", 560.08, 1000.00], ["TopMetal1", 560.08, 1200.00], ["TopMetal1", 560.08, 1400.00], ["TopMetal1", 560.08, 1600.00], ["TopMetal1", 560.08, 1800.00], ["TopMetal1", 560.08, 2000.00], ["TopMetal1", 560.08, 2200.00], ["TopMetal1", 500.08, 200.00], ["TopMetal1", 500.08, 400.00], ["TopMetal1", 500.08, 600.00], ["TopMetal1", 500.08, 800.00], ["TopMetal1", 500.08, 1000.00], ["TopMetal1", 500.08, 1200.00], ["TopMetal1", 500.08, 1400.00], ["TopMetal1", 500.08, 1600.00], ["TopMetal1", 500.08, 1800.00], ["TopMetal1", 500.08, 2000.00], ["TopMetal1", 500.08, 2200.00], ["TopMetal1", 440.08, 200.00], ["TopMetal1", 440.08, 400.00], ["TopMetal1", 440.08, 600.00], ["TopMetal1", 440.08, 800.00], ["TopMetal1", 440.08, 1000.00], ["TopMetal1", 440.08, 1200.00], ["TopMetal1", 440.08, 1400.00], ["TopMetal1", 440.08, 1600.00], ["TopMetal1", 440.08, 1800.00], ["TopMetal1", 440.08, 2000.00], ["TopMetal1", 440.08, 2200.00], ["TopMetal1", 380.08, 200.00], ["TopMetal1", 380.08, 400.00], ["TopMetal1", 380.08, 600.00], ["TopMetal1", 380.08, 800.00], ["TopMetal1", 380.08, 1000.00], ["TopMetal1", 380.08, 1200.00], ["TopMetal1", 380.08, 1400.00], ["TopMetal1", 380.08, 1600.00], ["TopMetal1", 380.08, 1800.00], ["TopMetal1", 380.08, 2000.00], ["TopMetal1", 380.08, 2200.00], ["TopMetal1", 320.08, 200.00], ["TopMetal1", 320.08, 400.00], ["TopMetal1", 320.08, 600.00], ["TopMetal1", 320.08, 800.00], ["TopMetal1", 320.08, 1000.00], ["TopMetal1", 320.08, 1200.00], ["TopMetal1", 320.08, 1400.00], ["TopMetal1", 320.08, 1600.00], ["TopMetal1", 320.08, 1800.00], ["TopMetal1", 320.08, 2000.00], ["TopMetal1", 320.08, 2200.00], ["TopMetal1", 260.08, 200.00], ["TopMetal1", 260.08, 400.00], ["TopMetal1", 260.08, 600.00], ["TopMetal1", 260.08, 800.00], ["TopMetal1", 260.08, 1000.00], ["TopMetal1", 260.08, 1200.00], ["TopMetal1", 260.08, 1400.00], ["TopMetal1", 260.08, 1600.00], ["TopMetal1", 260.08, 1800.00], ["TopMetal1", 260.08, 2000.00], ["TopMetal1", 260.08, 2200.00], ["TopMetal1", 200.08, 200.00], ["TopMetal1", 200.08, 400.00], ["TopMetal1", 200.08, 600.00], ["TopMetal1", 200.08, 800.00], ["TopMetal1", 200.08, 1000.00], ["TopMetal1", 200.08, 1200.00], ["TopMetal1", 200.08, 1400.00], ["TopMetal1", 200.08, 1600.00], ["TopMetal1", 200.08, 1800.00], ["TopMetal1", 200.08, 2000.00], ["TopMetal1", 200.08, 2200.00], ["TopMetal1", 140.08, 200.00], ["TopMetal1", 140.08, 400.00], ["TopMetal1", 140.08, 600.00], ["TopMetal1", 140.08, 800.00], ["TopMetal1", 140.08, 1000.00], ["TopMetal1", 140.08, 1200.00], ["TopMetal1", 140.08, 1400.00], ["TopMetal1", 140.08, 1600.00], ["TopMetal1", 140.08, 1800.00], ["TopMetal1", 140.08, 2000.00], ["TopMetal1", 140.08, 2200.00], ["TopMetal1", 80.08, 200.00], ["TopMetal1", 80.08, 400.00], ["TopMetal1", 80.08, 600.00], ["TopMetal1", 80.08, 800.00], ["TopMetal1", 80.08, 1000.00], ["TopMetal1", 80.08, 1200.00], ["TopMetal1", 80.08, 1400.00], ["TopMetal1", 80.08, 1600.00], ["TopMetal1", 80.08, 1800.00], ["TopMetal1", 80.08, 2000.00], ["TopMetal1", 80.08, 2200.00], ["TopMetal1", 20.08, 200.00], ["TopMetal1", 20.08, 400.00], ["TopMetal1", 20.08, 600.00], ["TopMetal1", 20.08, 800.00], ["TopMetal1", 20.08, 1000.00], ["TopMetal1", 20.08, 1200.00], ["TopMetal1", 20.08, 1400.00], ["TopMetal1", 20.08, 1600.00], ["TopMetal1", 20.08, 1800.00], ["TopMetal1", 20.08, 2000.00], ["TopMetal1", 20.08, 2200.00]]
