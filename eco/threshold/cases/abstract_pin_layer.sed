s/^rx0_tdata\[3\] west M6 /rx0_tdata[3] west M4 /
