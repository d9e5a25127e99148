# ------------------------------------------------------------------------------
# views_cell_removed.sed  Netlist without its first BUFx2_ASAP7_75t_R cell
# ------------------------------------------------------------------------------

/^ *BUFx2_ASAP7_75t_R /{
  x
  /^removed$/{
    x
    b
  }
  s/.*/removed/
  x
  :statement
  /);$/d
  N
  b statement
}
