# uta: ECO edits on the routed database (none yet)
