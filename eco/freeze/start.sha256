7f8049e34906386794855487aa4db5225aca297ffa75c5ff48adaabb43fb9091  wdir_slice.def
3288f97dbdb533ac5280c4658a103d8462552a21879ecfe82ddef65d46af52c1  wdir_bank.def
