run,date,commit,stage reached,clk_core WNS ns,TNS ns,worst hold ns,overflow,DRC count,cell area um2,cells,note
r01,2026-12-22,d5e58a5,synthesis,-0.0498,-1.726,,,,7916,57201,first synthesis at 4 voices; sets the voice count
r02,2026-12-22,4d623bc,detailed placement,+0.0343,0,,3,,8983,59468,ideal clocks; lanes without the inverter
