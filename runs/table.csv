run,stage,period_ns,wns_ns,tns_ns,hold_ns,overflow,drc,cells,cell_area_um2,utilization_pct,die_um,note
placement-1a,detailed placement,8.333,-0.618,-5.826,,1.136,,58220,836467,41.8,2591.04 x 1617.84,outline counted ABC buffers
placement-1b,detailed placement,8.333,-0.034,-0.034,,1.126,,58401,838088,52.0,2328.00 x 1455.30,outline after remove_buffers
placement-2,detailed placement,8.333,-0.116,-1.196,,1.112,,58313,836783,52.0,2328.00 x 1455.30,rows cut in the sram gaps
