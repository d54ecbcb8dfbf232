# sutri_bank ECO edits, applied in order to the routed database

set eco_edits {}
