# Scan chains of scan_small, a1 and b1 exchanged
{scan_in[0]} {scan_out[0]} {a0 b1 a2}
{scan_in[1]} {scan_out[1]} {b0 a1 b2}
