e10f9007f26bd94a71f472fa69d63a04cf92d231e9fb7f93890d4bac933783bc  wdir_slice.def
3288f97dbdb533ac5280c4658a103d8462552a21879ecfe82ddef65d46af52c1  wdir_bank.def
