# Archive writes PLT bursts of 1 to 4 beats with ID 1 beside the spill slots, so its write
# address bits 5:3 and ID bit 0 vary, and the common allowances in foyer_t2.toml cover it.
