# Scan chains of scan_small
{scan_in[0]} {scan_out[0]} {a0 a1 a2}
{scan_in[1]} {scan_out[1]} {b0 b1 b2}
