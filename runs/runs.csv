run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,instances,note
p01,place,0.000,0.000,0.135,0,not run,484636,40219,"CH_PAR 2, engine RTL still being written; det_clk +0.49; 16 unconstrained endpoints in acq and mon"
p02a,place,-1.423,-2.101,0.134,0,not run,485900,40744,"CH_PAR 2, density 0.60; det_clk +0.42; wire 2.854 m"
p02b,place,-1.423,-2.101,0.135,0,not run,not measured,not measured,"CH_PAR 2, density 0.45; det_clk +0.40; wire 3.139 m; reverted"
p03,place,-1.421,-2.103,0.134,0,not run,381427,31081,"CH_PAR 1 count"
p04,place,-1.422,-2.100,0.134,0,not run,489287,41317,"CH_PAR 2 count; det_clk +0.38"
p05,place,-1.421,-2.102,0.134,0,not run,598495,52214,"CH_PAR 3 count"
p06,place,-1.423,-2.102,0.134,0,not run,489815,41653,"CH_PAR 2 with 5% synthesis margin; det_clk +0.83; acq and mon WNS from scan_in only"
p07,place,-1.421,-2.103,0.134,0,not run,381292,30996,"CH_PAR 1 count with the margin"
p08,place,-1.421,-2.102,0.134,0,not run,598044,52295,"CH_PAR 3 count with the margin"
p09,place,0.000,0.000,0.134,0,not run,498474,42663,"CH_PAR 2; chains end on det_clk flops known after reset; scan_in held by case analysis in acq and mon; controller regions; port 1 clocked; det_clk +0.30; wire 3.375 m"
