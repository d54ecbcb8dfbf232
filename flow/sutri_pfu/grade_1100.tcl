# sutri_pfu at the 1.1 GHz grade: settings that differ from 1.0 GHz, each with its reason
