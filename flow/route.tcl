# Routing of sgc_top

# Stop until the stage is written
error "route: the routing stage is not written yet"
