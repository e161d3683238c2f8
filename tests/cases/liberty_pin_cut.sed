/^ *pin("cfg_req") {$/{
n
n
n
q
}
