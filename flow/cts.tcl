# Clock tree of sgc_top

# Stop until the stage is written
error "cts: the clock tree stage is not written yet"
