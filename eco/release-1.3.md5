7c8ce6deff1cfbd6da02e12507218d63  6_final.odb
6d5ff6c00c989d2076165c3fd907722f  6_final.v
23494e0f3a733048401c2419ba15eca9  6_final.sdc
