run,stage reached,period ns,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,note
placement-1,placement,6.4,-2.170,-31.272,-0.385,not routed,not routed,2233868,repair_design only after placement
placement-1,placement,6.154,-2.416,-78.607,-0.385,not routed,not routed,2233868,same layout
placement-2,placement,6.4,0.172,0.000,-0.381,not routed,not routed,,repair_timing after stitching; 4323 flops fell off the chains
placement-2,placement,6.154,-0.074,-0.233,-0.381,not routed,not routed,,same layout
placement-3,placement,6.4,-1.354,-66.568,-0.424,not routed,not routed,2237952,repair_timing before stitching; chains intact
placement-3,placement,6.154,-1.600,-142.585,-0.424,not routed,not routed,2237952,same layout
placement-4,placement,6.4,0.187,0.000,-0.393,not routed,not routed,2231890,repair after the stitch; 25 links mended; chains whole
placement-4,placement,6.154,-0.059,-0.117,-0.393,not routed,not routed,2231890,same layout
placement-5,placement,6.4,0.299,0.000,-0.398,not routed,not routed,2228098,core 5853 x 531 from the netlist; rows cut at the keep-out; 29 links mended
placement-5,placement,6.154,0.053,0.000,-0.398,not routed,not routed,2228098,same layout
