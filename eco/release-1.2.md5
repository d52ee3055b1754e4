33b2c4559fa521bf11d054b8c522235c  6_final.odb
5bfc489f50b861f5626aa72af9067ecf  6_final.v
23494e0f3a733048401c2419ba15eca9  6_final.sdc
