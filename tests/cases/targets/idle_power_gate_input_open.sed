# Gate A of the copy held open, so its input registers clock while idle.
/ICGx[0-9a-zA-Z]*_ASAP7_75t_[A-Z]* \\u_gate_input\./,/;/ s/\.ENA([^)]*)/.ENA(1'b1)/
