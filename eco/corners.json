{
  "slow": {"signoff": "slow_1p08V_125C", "cells": "sg13g2_stdcell_slow_1p08V_125C.lib", "macros": "slow_1p08V_125C", "cap_factor": 1.12},
  "typ":  {"signoff": "typ_1p20V_25C",   "cells": "sg13g2_stdcell_typ_1p20V_25C.lib",   "macros": "typ_1p20V_25C",   "cap_factor": 1.00},
  "fast": {"signoff": "fast_1p32V_m40C", "cells": "sg13g2_stdcell_fast_1p32V_m40C.lib", "macros": "fast_1p32V_m55C", "cap_factor": 0.88}
}
