# ----------------------------------------------------------------------------
# eco_frozen_missing_via.sed : bad input, first via of the power grid deleted
# ----------------------------------------------------------------------------
# expect: special net VDD: missing via

# The hold space marks the first deletion, so only one via goes.
/^SPECIALNETS/,/^END SPECIALNETS/{
  /^ *NEW .*) [A-Za-z][A-Za-z0-9_]*$/{
    x
    /deleted/{
      x
      b
    }
    s/^/deleted/
    x
    d
  }
}
