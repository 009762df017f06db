{
  "top": "reset_async",
  "files": [
    "tests/cases/reset_async/reset_async.sv"
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  }
}
