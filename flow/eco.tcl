# ECO of sgc_top

# Stop until the stage is written
error "eco: the ECO stage is not written yet"
