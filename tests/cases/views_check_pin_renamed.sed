s/^  PIN cfg_req$/  PIN cfg_request/
s/^  END cfg_req$/  END cfg_request/
