set pin_budgets {
  {arr_desc[0]} {input 100 20}
  {evt_valid} {output 200 -10}
  {cmp_hold} {untimed 660 0}
}
