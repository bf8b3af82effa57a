# Final DEFs of release 1.1 (run 031), as sha256sum prints them
ed3be0f7b5faaf20b66d400b8f4641dbbe6d30f860e58919ab9a58e965584eac  wdir_slice.def
b3d94a59796ccdfdf52b74a18d7ad29416e72a5e5e53511dbf25ad083de78cc0  wdir_bank.def
