# Every clock gate held open, so idle traffic clocks the whole partition.
/ICGx[0-9a-zA-Z]*_ASAP7_75t_[A-Z]* /,/;/ s/\.ENA([^)]*)/.ENA(1'b1)/
