# a platform don't-use list that also bars the hold buffers
export DONT_USE_CELLS          = *x1p*_ASAP7* *xp*_ASAP7*
export DONT_USE_CELLS          += SDF* ICG* BUFx2_*
