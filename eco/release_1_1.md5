7e3450d9d4e378fcaa76bba420c6b43c  6_final.v
ed78d4ffb4cdc7741faae491f11dfeca  6_final.def
